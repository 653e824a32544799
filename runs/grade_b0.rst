B0 of the 1.2 GHz grade
=======================

B0 of the grade (level ``cid_matcher_1200_b0``) is the grade's next
base-layer tape-out. It is laid out anew from synthesis in the grade's slot
to recover power and area at the grade's targets, as the plan's section
"B0 of the 1.2 GHz grade" describes. Every measure of B0 is judged against
the grade with spare cells of release 1.2, whose power and area are broken
down first.

The layouts below are those up to release 1.5. From commit e8d611c, with the
SRAM's setup and hold checks at 55 ps, B0 of the grade is laid out again and
the gates that share a branch of the tree get a buffer of their own; the run
record "SRAM setup and hold at 55 ps" gives that layout and its figures.

Where the grade's power and area go
-----------------------------------

The grade's figures come from the release 1.2 build (a clean build of commit
833d8dc, routed DEF MD5 fde3bed5e605e58791a5e7ff22d40299) and its release
sign-off run (``SIGNOFF PASS``, sign-off 1.6d), whose folders the project's
own runs read through ``make breakdown`` (``grade_b0/breakdown.mk``).

The recorded ``power_mw`` of 90.721 mW averages the whole ``+test=workload``
run (11,052 clock edges of the bench's 834 ps), with the preload, the
sustained traffic and the drain. It includes 43.200 mW of ``macro_mw``, the
5.4 mW for each SRAM that the grade's limits add, and the logic draws 19.5
mW. Each SRAM's timing view charges 1.345 pJ on every transition of its
``clk`` pin, whatever ``ce_in`` holds, which is 3.225 mW for each SRAM. The
SRAM clock pins therefore take 25.8 mW, 28.4% of ``power_mw``, while
``ce_in`` is high on 27.6 to 29.3% of the run. In the simulator's RTL run
(``make breakdown-busy``) the banks are busy on 28.4% of the run's edges and
on 62.7% of the sustained span, the 4,000 edges over which the bench counts
its ``FIGURE mpps``. The 1,945 headers accepted in the span give exactly the
bench's figure of the same run (547.0 Mpps at the bench's 1,125 MHz
constant).

The project's power run follows the sign-off's method on the routed netlist,
with the SRAM model in two states as in the sign-off's activity run. Its
whole run gives 90.811 mW, within 0.1% of the recorded figure. Over the
sustained traffic alone the grade draws 99.880 mW, and the SRAMs' clock pins
take the same 25.8 mW there, since their clock never stops. ``make
breakdown-selftest`` passes only when every script of the breakdown fails on
a broken copy of its input.

Synthesis gives 52,037 cells and 7,518.1 um2 (SRAMs apart). The layout
removed 2,020 synthesized cells (194.6 um2), grew the rest by 748.6 um2
through resizing and the scan swap, and added 25,808 cells (2,197.8 um2).
The scan swap and resizing of the flops alone add 790.3 um2. The totals
reconcile with the recorded run's ``placed_cells`` and ``cell_area_um2``,
both without taps, fill and SRAMs:

===================================================  ======  ==========
Routed cells of the grade                            Cells   Area (um2)
===================================================  ======  ==========
Synthesized logic                                    40,788  4,580.2
Scan flops                                           9,202   3,478.5
Clock gates                                          27      13.3
Port buffers                                         249     22.6
Transition repair buffers                            10,137  942.6
Setup repair buffers and inverters                   9,575   688.6
Setup repair, rebuilt logic                          1,555   152.3
Clock tree buffers (98 of them SRAM launch buffers)  581     107.4
Hold buffers                                         2,629   154.9
Spares                                               1,082   129.3
Standard cells                                       75,825  10,269.9
===================================================  ======  ==========

Placement's first transition repair reported these lines in
``3_place.log``::

   Found 6976 slew violations.
   Resized 3326 instances.
   Inserted 12491 buffers in 6677 nets.

Each added buffer and inverter was charged to the synthesized net whose tree
it hangs from. The transition repair's largest share is on short nets (under
16 loads and 100 um) driven by x1 flop outputs (2,171 buffers). Next come
the selects and enables of 16 loads or more (2,097), the learn write data
(1,432) and ``scan_en`` (725, with 634 more from the setup repair). The
learn write data, each bit from the router's ``write_data`` flops into all
eight SRAMs along 417 to 485 um, take 3,475 added cells in all. Hold buffers
sit mostly on short flop-to-flop nets (1,950 of 2,629).

The layout of B0 of the grade
-----------------------------

B0 of the grade is built by ``make grade-b0-gds`` from the patched copies of
the RTL in ``build/cid_matcher_1200_b0``, with the grade's constraints, slot
and spare plan and the settings of ``flow/cid_matcher_1200_b0.mk``. The
figures below are of commit f771d44 unless a row names another. Its recorded
sign-off run, at commit f771d44 with the pending row of commit 1a1338c, ends
``SIGNOFF OPEN``: 28 checks pass and the goal ``cell_area_um2`` is open. The
project's own checks (``make grade-b0-checks``) all passed.

.. code-block:: sh

   signoff run signoff/cid_matcher_1200_b0.toml --record --out build/signoff_gb0 -j 10

.. code-block:: text

   OPEN  goals        3 of 4 items passed
           fail cell_area_um2: 10289 (at most 9750) [open: ...]
   figures: ... cell_area_um2=10289 wire_length_um=7.3423e+05 power_mw=71.535 period_ns=0.833
            setup_slack_ns=0.030358 hold_slack_ns=0.008953 ...
   SIGNOFF OPEN cid_matcher_1200_b0 (not signed off): 28 passed; open: goals

The routed DEF's MD5 is 4bfab1bc459700323baa4520502f8589. The picture below,
made by ``make doc/layout_1200_b0.png``, is drawn from the layout of commit
e8d611c (routed DEF MD5 cf05acbea254f69b66e22626b9bdcd02).

.. image:: ../doc/layout_1200_b0.png
   :width: 120
   :alt: routed layout of B0 of the grade, the grade's 49 spare groups marked in white and the 25 um reach around the used register in yellow

A first whole run, on the build of commit 2f1ce86 (a third launch buffer,
power recovery), failed two checks::

   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.057976 ns (at most 0.04165), ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 5 ports meet logic with no buffer or pad between:
                ahb_haddr[10], ahb_haddr[11], ahb_haddr[7], ahb_haddr[8], ahb_haddr[9]

The five AHB address bits meet one OR5 gate in this netlist, and the setup
repair at placement took their buffers out, power recovery or not. Commit
f771d44 puts a buffer back on every read input port that has lost its own
after the last setup repair (``flow/port_buffers.tcl``).

Measures
--------

Each measure was tried on a whole layout from synthesis (``make
LEVEL=cid_matcher_1200_b0 RESULTS_DIR=build/TRIAL ... final``, four
threads). Setup and hold (ps) are the flow's own figures, cells and area
come from ``make cell-count``, and power (mW) is the sign-off's ``power_mw``
from a run with ``--only power``. Each row adds one measure to the one
above, from the grade's repair settings (25% slew margin, no ``scan_en``
tree). The first two rows were made with the settings of commit f771d44 but
before its step that restores port buffers (five cells).

=================================================  ======  ==========  =====  ====  =====================
Measures kept (commit f771d44)                     Cells   Area (um2)  Setup  Hold  Power
=================================================  ======  ==========  =====  ====  =====================
Gates, A1's logic, the grade's repair settings     76,732  10,378.9    +20.4  +7.3  71.488
Slew margin after the tree and global routing 10%  76,429  10,334.7    +29.6  +7.4  71.404
Planned ``scan_en`` tree (the stepping as built)   75,560  10,288.9    +26.2  +8.9  71.535 (recorded run)
=================================================  ======  ==========  =====  ====  =====================

The area goal
-------------

The goal of 9,750 um2 is missed by 539 um2 and stays in ``signoff/pending``.
Three attempts aimed at the three largest parts of the layout's 2,267 um2.
Each trial not kept was measured against its own starting point, with the
scripts of commit 2f1ce86 or the trial change named.

* Repair margins and planned trees. The slew margin gained 44 um2 in the
  measures above, and 39 and 70 um2 in two earlier series with the gate on
  its leaf and a third launch buffer (the scripts of commit 2f1ce86), so it
  is kept. The ``scan_en`` tree, a BUFx4 for each 40 scan flops and then 40
  buffers each, gained 46 um2 there and 12 and 16 um2 in the earlier series.
  Its own nets do not show the gain, since the repairs still add 1,479 cells
  on ``scan_en`` against the grade's 1,360, so the gain lies within the
  spread of about 50 um2 that any change of the placement brings. Power
  recovery (``repair_timing -recover_power 100``) after the last setup
  repair of the clock tree and global routing steps gave −43 um2 in one
  series and +52 um2 in the other, −0.19 mW, and is not kept. The repair
  took most of its own work back (``The repair is taken back ... it saved no
  area, or it cost slack``).
* Drivers sized up before the transition repair where the next drive costs
  less area than a BUFx2 (``flow/size_drivers.tcl`` at 2f1ce86,
  ``SIZE_DRIVERS_TARGET=81``). 7,368 drivers were sized up and placement
  added 3,465 fewer transition buffers, but the flops grew by 152 um2. The
  area rose by 14 um2 (10,368.2 against 10,353.9), and in an earlier series
  by 19 um2 and 0.54 mW. Synthesis mapped for the repairs' 81 ps
  (``set_max_transition`` in a trial change of the synthesis script) gave an
  identical netlist, and the flops stayed at drive 1.
* The learn write data in two copies, one for the north banks and one for
  the south (a trial synthesis script outside the project). It gave +149 um2
  (10,450.3) and setup −4.0 ps. The layout held 122 more flops, and its
  write data nets, each into four SRAMs, still took 3,145 added cells
  against 3,116 into eight.

The best gave about 90 um2 against the grade's settings on the same netlist.
The transition repair adds 10,285 buffers (952 um2) and the setup repair
11,468 cells (871 um2), as in the grade, because the nets that they repair
are short nets of x1 flops and gates with four or more loads, nets of 16
loads or more and the crossbar, which no setting above changes. Other trials
were not kept: placement density 0.70 and 0.80 against the grade's 0.60 (+9
and −56 um2, 71.726 and 71.471 mW, with 2,783 congested places in the global
route report at 0.80 against 1,547), LVT in place of RVT in synthesis (+195
um2), the layout tool's own pricing of area against period and its spending
of slack on area (+13 and +110 um2), and ``scan_en`` and ``test_mode`` held
at 0 during the setup repairs (−40 um2, within the spread). A smaller layout
would take changes to the netlist, such as flops of a stronger drive in
synthesis or fewer loads on the flops' outputs.

SRAM clock gates and the advance
--------------------------------

Each gate is an ``ICGx4_ASAP7_75t_L``, sized in the placement step, and is
clocked from the tree one level above its leaf buffer. The first layouts had
the gate on its leaf and a third SLVT buffer in the launch registers'
branch. With an SLVT gate the advance reached 69.9 ps at SS against its 75
ps bound. With the LVT gate it stayed within 51 to 57 ps, but the sign-off
failed ``port_skew`` in the first whole run above, because the learn write
data registers are port registers and the third buffer put them 58 ps after
the port registers' mean at SS (bound 41.65 ps). Clocked a level higher, the
gate makes up for its own delay and the launch branch keeps the grade's two
buffers. The recorded run gives a port skew of 41.0 ps (the grade 40.7 ps).
The clock check on the routed design:

=================================  ==============================  ===============
Figure                             B0 of the grade                 Grade
=================================  ==============================  ===============
SRAM clock advance at FF           22.0 to 32.7 ps (at least 15)   20.7 to 26.1 ps
SRAM clock advance at SS           51.4 to 64.0 ps (at most 75)    52.9 to 60.7 ps
Gate enable setup slack at SS      187.9 to 485.9 ps
Gate enable hold slack at FF       97.2 to 219.2 ps
Hold buffers, on SRAM input paths  2,166, none                     2,629, one
=================================  ==============================  ===============

The worst transition of the recorded run is the clock pin of bank 0's gate,
78.8 ps at SS, on the longer net from the level above the leaf.

Before and after
----------------

Both columns are recorded sign-off runs and ``make breakdown`` on their
builds (the grade: release 1.2 build of 833d8dc; B0 of the grade: commit
f771d44 and its recorded run, with its patched RTL and bench given in
``BREAKDOWN_RTL`` and ``BREAKDOWN_BENCH``). Power and IR drop rest on the
SRAM's typical-only view and the 5.4 mW a SRAM that the limits add, so they
are estimates.

=================================================================  ====================  ============================
Figure                                                             Grade                 B0 of the grade
=================================================================  ====================  ============================
``power_mw``, whole workload                                       90.721                71.535
Internal, switching, leakage (mW)                                  39.046, 7.313, 1.162  21.032, 6.129, 1.175
Clock tree, sequential, combinational (mW)                         4.556, 10.308, 4.633  5.478, 10.217, 4.104
SRAMs with the 43.2 mW added (mW), of it their clock pins          71.225, 25.80         51.736, 7.29
Power over the sustained traffic alone (own run, mW)               99.880                87.514
SRAM busy, whole run and sustained span (RTL)                      28.4%, 62.7%          28.3%, 62.7%
Standard cells, area (um2)                                         75,825, 10,269.9      75,560, 10,288.9
Transition repair, setup repair buffers and rebuilt logic (cells)  10,137, 9,575, 1,555  10,285, 9,357, 2,111
``scan_en`` tree, port buffers, clock tree buffers (cells)         0, 249, 581           255, 292, 633
Hold buffers (cells, um2)                                          2,629, 154.9          2,166, 128.2
SLVT share of the routed netlist                                   10.7%                 11.7%
Setup slack at SS, hold slack (FF)                                 +34.4 ps, +8.3 ps     +30.4 ps, +9.0 ps
Worst transition                                                   69.2 ps               78.8 ps (a gate's clock pin)
Signal wire, vias                                                  734,515 um, 850,872   734,229 um, 842,129
Static IR drop                                                     0.97%                 0.70%
=================================================================  ====================  ============================

The gates stop the SRAM clocks on 71.7% of the run's edges and take 18.5 mW
off the SRAMs' clock pins, as planned. The clock tree draws 0.9 mW more, for
the eight gates and the longer nets to them, and the flops and gates 0.6 mW
less. Over the sustained traffic the banks are busy 62.7% of the time, and
B0 of the grade draws 12.4 mW less than the grade there.

Not checked
-----------

The sustained span's start rests on the order of the bench's two threads at
one clock edge, and a span shifted by one edge can give the same header
count. The busy counts come from the simulator's RTL run, whose traffic is
not the recorded run's. The simulator's activity, like the sign-off's,
counts no transition for a pulse that rises and falls within one instant
(seen on a two-gate case outside the project), but the two activity runs
were not compared net by net. The simulator marks its two-state mode, used
here for the SRAM model, as a trial. A Verilator build of the routed netlist
with the kit's cell models failed the workload (8 errors, the first at cycle
6,258), so it was not used. Buffers are charged to nets as routed. The
repeat of the placement steps (``scripts/place_steps.tcl``) was not run on
the grade, so the transition repair's buffers are not split by the nets as
they were before the repair, and buffers that a later step removed are not
seen. No sign-off check was run for the breakdown of the grade, whose
recorded figures are read from the release run's folder.

The trials that were not kept were run once each, so the spread between
layouts (about 50 um2) was seen only across these runs, not measured by
repeated draws. The write data copies, the layout tool's own settings and
the holding of ``scan_en`` in the setup repairs were run with scripts that
are not in the project. Power of the trials was run only where a figure in
mW is given. The bench of B0 of the grade at both periods and its self-test
ran at commits 43c3db0 and 3af516e. The patches and the bench have not
changed since, and the sign-off's own bench check passed in the recorded
run. The scan chains were not ordered after the clock tree, which could take
hold buffers off the scan inputs.
