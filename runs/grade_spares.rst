Grade with spare cells, first layout
====================================

The grade was laid out again with the spare cell groups of the plan's
section "Spare cells in the grade", at commit 7e940be, in the working
folder with the flow's thread count (8): ``make grade-floorplan``, then
``make LEVEL=cid_matcher_1200 place route`` and ``make grade-gds``. The RTL,
constraints and slot are the released grade's.

Spares
------

``flow/spares.tcl`` runs after the first global placement and writes
``spares.rpt`` in the build folder. From that run:

* AHB slave at (47.1, 23.8) um, register block at (46.7, 95.3) um, and its
  ``used`` register at (47.0, 172.2) um, by the centres of their placed cells;
* 49 groups, 1,082 cells, 129.3 um2 (37 on the 25 um grid of the band and
  spine, 10 more at twice the density near the AHB slave and register
  block, 2 near ``used``), with ``hclk`` flops in the two groups nearest the
  AHB slave;
* 19 spare ``clk`` flops within 25 um of a ``used`` flop in the placed DEF
  (at least 10 asked);
* the starting utilization with the spares: (18,754.0 + 129.3) um2 over the
  37,324.8 um2 outline, 50.6% (bound 52%), computed by hand from the
  floorplan log and the placed DEF; the floorplan check does not report it
  yet;
* chains: 22 ``clk`` chains of 402 flops and one of 398, and the ``hclk``
  chain of 58.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement, after repair
     - setup +41.0 ps, 72,421 standard cells, 9,974 um2, SLVT share 11.8%
   * - Clock tree
     - setup +9.8 ps, hold +10.0 ps; four pins over the 90 ps transition
       target before the repair after global routing
   * - Global route, after repair
     - setup +13.2 ps, hold +8.3 ps
   * - Global route, edges over the adjusted capacity
     - 2,400 after repair (all with free tracks, no overflow)
   * - Detailed route
     - 0 violations, 734,514 um of wire, nothing on M8 and M9
   * - Final, extracted (flow)
     - setup +27.9 ps, hold +7.9 ps at FF
       (``u_resolver.g_entry[0].lower_wins_q[0]`` scan input)

.. image:: ../doc/layout_1200.png
   :width: 120
   :alt: routed layout of the grade with spares, the 49 spare groups marked in white and the 25 um reach around the used register in yellow

The picture marks the spare groups (``flow/picture_spares.py`` over the
routed picture, commit 2dc4ff5). It is drawn from the grade's layout of
commit 5dbb015 (routed DEF MD5 25294bbfc1f8190c7d417604dc971533), not from
this run's.

The sign-off run's last line and the frozen run's:

.. code-block:: text

   SIGNOFF FAIL cid_matcher_1200 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   error run: frozen.start: there is no file build/cid_matcher/6_final.def
   PASS  frozen       4 of 4 items passed, 126 s

The routed DEF has MD5 fde3bed5e605e58791a5e7ff22d40299. A0 rebuilt at the
same commit gives its released DEF (68821b8c4f169491494aef930e172927).

Hold on scan inputs
-------------------

The worst hold paths at FF after routing are scan inputs (SI) in the
resolver, learn window, hash and router, each from the previous flop of its
chain, at +7.9 to +9.7 ps. They are short flop-to-flop hops. Their cause is traced in the
last section below: the clock skew between two clock gates under one leaf
buffer.

Sign-off of this layout
-----------------------

The first ``signoff run signoff/cid_matcher_1200.toml -j 12`` (not
``--record``) on this build ran for 16 minutes and ended ``SIGNOFF FAIL``
only because ``frozen`` could not read A0's routed DEF, its start, which was
still being built beside it; ``--only frozen`` afterwards passed (4 of 4).

The layout was then rebuilt from a fresh build folder at c3c7e7f, with A0
built first, and gave the same routed DEF (MD5
fde3bed5e605e58791a5e7ff22d40299). ``signoff run
signoff/cid_matcher_1200.toml --record -j 8`` on it gave ``SIGNOFF PASS``
(29 passed; commit 27f2d63 records its figures): setup +34.4 ps at SS, hold
+8.3 ps at FF, worst transition 69.2 ps, 10,270 um2 of cells, 734,515 um of
wire, 90.7 mW, static drop 0.97%. On the same build the clock check, the
list of flops off the chains, the SLVT share, the floorplan check with its
spare self-test and the slot self-test passed; the slot check of the
abstract waits for the views, which ``make signoff`` builds. The floorplan
check reports 49 groups, 1,082 spare cells, 129.3 um2, 10 spare ``clk``
flops within 25 um of the ``used`` register's centre (19 by the nearest
``used`` flop), and a starting utilization of 50.6% with the spares, against
52% (commit 0eeb5cd).

Hold at the fast corner on scan inputs
--------------------------------------

``make LEVEL=cid_matcher_1200 hold-scan-inputs`` was run on this build with
four threads. It times the grade at FF with the flow's corners and the
functional constraints, once on the clock tree database with placement
estimates and once on the routed database with its extracted parasitics.
Each of the router's 1,913 scan inputs gets its worst path, whose slack is
split into data delay, skew (capture clock less launch clock, after the
reconvergence pessimism), uncertainty and library hold time, together with
the nearest clock gate above each register and the cells between them. The
same run with ``HOLD_ENDPOINTS='*/SI'`` covered all 9,300 scan inputs. The
script alone with the scan shift constraints gave the same router paths and
slacks, since ``test_mode`` only opens the gates.

The worst router paths in the routed database:

.. code-block:: text

   slack data skew launch capture crpr uncertainty hold distance cells gates common start end
   9.62 37.99 11.29 135.49 160.02 -13.23 10.00 7.08 0.9 0 other clkbuf_leaf_2_clk/Y u_router.g_slot[0].fingerprint_q[73]$_DFF_P_ u_router.g_slot[1].fingerprint_q[73]$_DFF_P_
     gates u_router.g_slot[0].u_gate.u_icg -> u_router.g_slot[1].u_gate.u_icg
   9.65 38.07 11.39 135.32 159.94 -13.23 10.00 7.03 1.0 0 other clkbuf_leaf_2_clk/Y u_router.g_slot[0].fingerprint_q[192]$_DFF_P_ u_router.g_slot[1].fingerprint_q[192]$_DFF_P_
   10.09 37.38 12.44 135.31 160.99 -13.23 10.00 4.85 0.8 0 other clkbuf_leaf_2_clk/Y u_router.g_slot[2].row_a_q[38]$_DFF_P_ u_router.g_slot[1].row_a_q[38]$_DFF_P_
   10.29 29.11 0.35 133.73 155.58 -21.50 10.00 8.48 0.9 0 same clkbuf_leaf_197_clk/Y u_clear.clear_busy$_DFFE_PP_ u_router.request_fingerprint[86]$_DFF_P_
   group same paths 1008 worst 10.29 mean 26.17 below_margin 0
   group other paths 900 worst 9.62 mean 25.08 below_margin 2

These are direct chain links between the same bit of two slot registers,
launched in slot 0 or slot 2 and captured in slot 1. The two flops lie about
1 um apart, and the data path is the launching flop's clock to QN (37.9 ps
for the RVT ``SDFHx1``) and 0.06 ps of wire, with no cell between them. The
placer puts the same bit of the three slots side by side, and the stitch,
which orders each chain by place, links them, so 900 of the router's scan
inputs are launched under another clock gate than their own.

The slack is set by the clock. Each slot register has its own gate
(``u_router.g_slot[N].u_gate.u_icg``), and the three gates hang from one leaf
buffer, ``clkbuf_leaf_2_clk``, each with two levels of buffers of its own
below it. That is about 50 ps of tree that the two flops do not share:

.. code-block:: text

     3   18.25   14.47   11.79   86.73 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_L)
     3   17.20   14.56   14.07  100.80 ^ u_router.g_slot[0].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     3   13.97   11.90   15.35  116.15 ^ clkbuf_2_0__f__010245_/Y (BUFx12f_ASAP7_75t_L)
    29   22.39   16.58   17.46  133.60 ^ clkbuf_leaf_1__010245_/Y (BUFx12f_ASAP7_75t_L)
                 17.41    1.89  135.49 ^ u_router.g_slot[0].fingerprint_q[73]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ...
     3   25.86   18.66   14.18   99.96 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_L)
     3   18.44   16.03   16.86  116.82 ^ u_router.g_slot[1].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
     3   16.63   13.83   21.36  138.19 ^ clkbuf_2_1__f__010244_/Y (BUFx12f_ASAP7_75t_L)
    30   24.18   17.36   19.61  157.80 ^ clkbuf_leaf_4__010244_/Y (BUFx12f_ASAP7_75t_L)
                 18.26    2.22  160.02 ^ u_router.g_slot[1].fingerprint_q[73]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Slot 1's flop is clocked 24.5 ps after slot 0's. The shared part gives back
13.2 ps of reconvergence pessimism, which leaves 11.3 ps of skew. About
5.9 ps of that is a real difference between the two gate branches, 4.2 ps of
it at the first buffer under slot 1's gate (``clkbuf_2_1__f__010244_``,
larger input wire and load than its twin under slot 0), and about 5.4 ps is
the early and late derates of 5% on the unshared branches. Against 38.0 ps of data delay, the
10 ps uncertainty and 7.1 ps of library hold time leave +9.6 ps. Links whose
two flops share a gate see less than 1 ps of skew, and their worst
(+10.29 ps) comes from an SLVT launching flop's clock to Q of 29.1 ps.

The hold repair works to a margin of 10 ps (``HOLD_MARGIN``). On the clock
tree database with placement estimates these links had +10.8 to +13.4 ps, so
they got no delay cell. Routing then added 0.8 to 3.2 ps of skew to the
slot 1 branch while their data delay moved by less than 0.8 ps:

.. list-table::
   :header-rows: 1

   * - ``g_slot[0].fingerprint_q[73]`` to ``g_slot[1]``
     - Clock tree, placement estimates
     - Routed, extracted
   * - Data delay
     - 37.89 ps
     - 37.99 ps
   * - Skew
     - 9.78 ps
     - 11.29 ps
   * - Library hold time
     - 7.03 ps
     - 7.08 ps
   * - Slack
     - +11.09 ps
     - +9.62 ps

Over all scan inputs the worst links are of the same kind, from a register
on the ungated clock into one under a gate: ``spare_g12_flop0`` into
``u_resolver.g_entry[0].lower_wins_q[0]`` at +7.95 ps (10.38 ps of skew) and
``u_resolver.tail_data[29]`` into ``g_entry[5].handle_q[44]`` at +8.90 ps.
The spare flops are on the ungated clock and are stitched between gated
registers, so they add such links. Two of the five worst scan input paths
start at a spare flop.

The routed databases of release 1.1 were not kept and were not rebuilt,
so its fall from +8.7 to +6.2 ps was not traced path by path. Its worst path,
``u_router.request_fingerprint[211]`` into ``u_router.g_slot[0].fingerprint_q[48]``,
is a link of this kind, from the ungated clock into slot 0's gate. In this
build the same link has 15.8 ps of skew, two hold delay cells and +32.35 ps.
The slack of such a link therefore follows the skew between two gate
branches, which the tree builder sets again in every build, and whether the
repair saw it below its margin before routing. The window fix of release 1.1
rebuilt the tree, which is the likely reason why links that it did not touch
moved. Stitching each chain so that neighbours share a gate, or a wider hold
margin on scan inputs, would raise these figures; neither was tried. The
repair's own view after global routing was not reproduced, and the sign-off
timer's figures (+8.3 ps worst) were not compared path by path.
