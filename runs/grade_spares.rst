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

.. image:: ../doc/layout_1200_spares.png
   :width: 120
   :alt: routed layout of the grade with spares, drawn by flow/picture.tcl from the routed DEF

The picture does not mark the spare groups.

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
chain, at +7.9 to +9.7 ps. They are short flop-to-flop hops, so their slack
follows the chain order, which the stitch takes from the first placement,
and the placement of the hold delay cells: with the spare flops in the
chains, the order changed and the worst router SI path of release 1.1 moved
to +9.6 ps. This was read from the final hold report only; no path was
traced stage by stage.

Sign-off of this layout
-----------------------

``signoff run signoff/cid_matcher_1200.toml -j 12`` (not ``--record``) on
this build ran for 16 minutes and ended ``SIGNOFF FAIL``: 29 checks passed,
among them slack, electrical, corners, drc, lvs, equiv and the comparison
with the record (23 of 23), and ``frozen`` could not run because A0's routed
DEF, its start, was still being built beside it. ``signoff run --only
frozen`` once that DEF was there passed (4 of 4, ``SIGNOFF PARTIAL``).
Figures of the whole run: setup +34.4 ps and hold +8.3 ps, 10,270 um2 of
cells, 734,510 um of wire, 90.7 mW. No whole run has yet passed in one
piece, so the grade with spares is not signed off.

Not done
--------

The floorplan check does not report the spares or the starting utilization
with them; the layout picture does not mark the groups (the picture script's
highlight needs the viewer, which the picture run does not start); the
project's own checks of the grade were not run on this build; the routed DEF
MD5 is not yet a recorded release figure; and A1 (its level, patch stage,
bench patch, specification and model) is not built.
