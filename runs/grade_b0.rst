B0 of the 1.2 GHz grade
=======================

B0 of the grade (level ``cid_matcher_1200_b0``) is the grade's next
base-layer tape-out. It is laid out anew from synthesis in the grade's slot
to recover power and area at the grade's targets, as the plan's section
"B0 of the 1.2 GHz grade" describes. Every later measure of
B0 is judged against the grade with spare cells of release 1.2, whose power
and area are broken down here.

Where the grade's power and area go
-----------------------------------

The figures come from two sources, named in each table. The build is the
release 1.2 build, a clean build of commit 833d8dc (the grade with spare
cells, routed DEF MD5 fde3bed5e605e58791a5e7ff22d40299). The recorded run is
the grade's sign-off run on that build, the release run (``SIGNOFF PASS``,
sign-off 1.6d). The project's own runs read the same build folder and
sign-off run folder through ``make breakdown`` (``grade_b0/breakdown.mk``).

Power by group
~~~~~~~~~~~~~~

The recorded figure averages the whole ``+test=workload`` run, 9,217.785 ns
(11,052 clock edges of the bench's 834 ps) and 836.2 nJ. It holds the clear
after reset, the preload of 300 entries, the sustained traffic and the
drain. The sign-off adds 5.4 mW for each SRAM (``macro_mw`` of the grade's
limits) to the power of its timing view.

.. list-table:: Power by group, recorded run
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 90.721
   * - ``internal_power_mw``
     - 39.046
   * - ``switching_power_mw``
     - 7.313
   * - ``leakage_power_mw``
     - 1.162
   * - ``macro_mw`` added, 8 x 5.4
     - 43.200
   * - ``clock_power_mw``
     - 4.556
   * - ``sequential_power_mw``
     - 10.308
   * - ``combinational_power_mw``
     - 4.633
   * - ``macro_power_mw``
     - 71.225

Internal, switching and leakage power add up to 47.521 mW, and with the
43.2 mW of ``macro_mw`` to ``power_mw``. The four groups add up to
``power_mw`` as well. Of ``macro_power_mw``, 28.025 mW is the SRAM instances'
own power in ``power/instances.tsv`` and 43.2 mW is ``macro_mw``. The logic
draws 19.5 mW.

Each SRAM's timing view charges 1.345 pJ on every transition of its ``clk``
pin, rise and fall, whatever ``ce_in`` holds. At the recorded run's 2.398
transitions per ns that is 3.225 mW for each SRAM. The share below is the
``clk`` pin's power over the instance's power in ``power/instances.tsv``,
and over the instance's power with ``macro_mw``. The ``ce_in`` column is the
share of time the pin is high in the recorded run's activity.

.. list-table:: SRAM power, recorded run (mW)
   :header-rows: 1

   * - SRAM
     - Internal
     - Switching
     - Leakage
     - Instance
     - ``clk`` pin
     - Share
     - Share with ``macro_mw``
     - ``ce_in`` high
   * - ``u_bank[0]``
     - 3.230
     - 0.186
     - 0.129
     - 3.545
     - 3.225
     - 91.0%
     - 36.1%
     - 29.3%
   * - ``u_bank[1]``
     - 3.230
     - 0.119
     - 0.129
     - 3.478
     - 3.225
     - 92.7%
     - 36.3%
     - 29.1%
   * - ``u_bank[2]``
     - 3.230
     - 0.088
     - 0.129
     - 3.447
     - 3.225
     - 93.6%
     - 36.5%
     - 28.0%
   * - ``u_bank[3]``
     - 3.230
     - 0.173
     - 0.129
     - 3.532
     - 3.225
     - 91.3%
     - 36.1%
     - 28.4%
   * - ``u_bank[4]``
     - 3.230
     - 0.205
     - 0.129
     - 3.563
     - 3.225
     - 90.5%
     - 36.0%
     - 28.1%
   * - ``u_bank[5]``
     - 3.230
     - 0.127
     - 0.129
     - 3.485
     - 3.225
     - 92.5%
     - 36.3%
     - 27.6%
   * - ``u_bank[6]``
     - 3.230
     - 0.097
     - 0.129
     - 3.455
     - 3.225
     - 93.3%
     - 36.4%
     - 28.5%
   * - ``u_bank[7]``
     - 3.230
     - 0.161
     - 0.129
     - 3.519
     - 3.225
     - 91.7%
     - 36.2%
     - 27.8%
   * - All eight
     - 25.839
     - 1.155
     - 1.031
     - 28.025
     - 25.803
     - 92.1%
     - 36.2%
     -

The SRAM clock pins take 25.8 mW, 28.4% of ``power_mw``. The rest of the
SRAM instances' power is 2.2 mW: the internal power of the other pins, the
switching power of the read data nets and 0.129 mW of leakage each.

Busy banks
~~~~~~~~~~

A bank's SRAM is busy on a clock edge when its ``ce_in``, driven by the
bank controller's ``u_bank[b].u_controller.access_valid``, is high before
that edge. ``tests/power/bank_busy.sv`` is bound into every ``cidm_bank``
and counts these edges, and ``tests/power/workload_window.sv``, bound into
the testbench, finds the measured span. Neither touches the testbench.

The testbench's ``test_workload`` starts two threads once the preload is
done. One keeps the header queue filled from its first clock edge on. The
other waits 200 cycles and then counts header accepts over 4,000 cycles,
which give the bench's ``FIGURE mpps``. Headers are sent only by the first
thread in this test, so the first edge that samples ``hdr_valid`` high is
the threads' second edge. The span is taken as the 4,000 edges that follow
their 200th edge. The headers accepted on those edges
(1,945) give exactly the bench's figure of the same run (547.0 Mpps at the
bench's 1,125 MHz constant), which confirms the span to within the order of
the two threads at one edge.

The simulator's RTL run of ``+test=workload +period_ns=0.833`` on the
released RTL (``make breakdown-busy``) gives:

.. list-table:: Busy edges of each bank, RTL run
   :header-rows: 1

   * - Bank
     - Whole run (11,052 edges)
     - Sustained span (4,000 edges)
   * - 0
     - 3,199 (28.9%)
     - 2,527 (63.2%)
   * - 1
     - 3,163 (28.6%)
     - 2,531 (63.3%)
   * - 2
     - 3,164 (28.6%)
     - 2,488 (62.2%)
   * - 3
     - 3,171 (28.7%)
     - 2,527 (63.2%)
   * - 4
     - 3,107 (28.1%)
     - 2,506 (62.6%)
   * - 5
     - 3,097 (28.0%)
     - 2,499 (62.5%)
   * - 6
     - 3,063 (27.7%)
     - 2,481 (62.0%)
   * - 7
     - 3,115 (28.2%)
     - 2,496 (62.4%)
   * - All
     - 28.4%
     - 62.7%

The span runs from edge 6,376 to edge 10,375, 5,316.5 to 8,652.5 ns, with
the first header sampled at edge 6,176. The sign-off runs the same bench in
Verilator, whose random numbers differ, so its traffic is of the same kind
but not the same (2,143 headers against 2,145, 545.6 Mpps against 547.0).
Its ``ce_in`` is high on 27.6 to 29.3% of the run (table above).

Power over the sustained traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's power run follows the sign-off's method:

* the routed netlist ``6_final.v`` runs the locked testbench's
  ``+test=workload +period_ns=0.833`` in the simulator, zero delay, with the
  kit's cell models (``make cell-models``) and the project's SRAM model,
  and writes each net's time high and transitions (SAIF) under
  ``cid_matcher_tb.dut``;
* ``scripts/saif_nets.py`` turns that into a table of nets, and
  ``scripts/power_window.tcl`` gives each net's transition density and duty
  to every pin on it (296,010 of 296,012 pins, all but the two supply nets);
* the layout tool reads the typical-corner Liberty of the three thresholds
  and the SRAM, the final database, the sign-off's typical extraction
  (``parasitics/TT.spef`` of the sign-off run folder) and the grade's
  functional constraints with their port loads and drivers, and reports
  power by group;
* ``scripts/power_groups.py`` adds ``macro_mw`` for each SRAM and compares
  with the recorded figures.

The sign-off's activity run is two-state. An unknown that the SRAM model
assigns to its read data between accesses becomes one drawn value there.
In the simulator's four states the read data stay unknown between accesses,
so they and the logic that they feed count no transitions then. The runs
below therefore keep the SRAM model in two states, with the rest of the
netlist in four. The span run starts its activity at 5,316.541 ns, a quarter
period after the 200th edge, and stops a quarter period after the span's
last edge, 3,336.0 ns later.

.. list-table:: Power in mW, recorded run and own runs on the same build
   :header-rows: 1

   * - Figure
     - Recorded, whole run
     - Own, whole run
     - Own, sustained span
     - Own, whole run, flow's SPEF
     - Own, whole run, four states
   * - ``power_mw``
     - 90.721
     - 90.811 (+0.1%)
     - 99.880
     - 91.077 (+0.4%)
     - 89.028 (-1.9%)
   * - ``internal_power_mw``
     - 39.046
     - 39.179 (+0.3%)
     - 42.755
     - 39.181 (+0.3%)
     - 38.928 (-0.3%)
   * - ``switching_power_mw``
     - 7.313
     - 7.270 (-0.6%)
     - 12.766
     - 7.534 (+3.0%)
     - 5.738 (-21.5%)
   * - ``leakage_power_mw``
     - 1.162
     - 1.162
     - 1.159
     - 1.162
     - 1.162
   * - ``clock_power_mw``
     - 4.556
     - 4.553 (-0.1%)
     - 4.799
     - 4.662 (+2.3%)
     - 4.553 (-0.1%)
   * - ``sequential_power_mw``
     - 10.308
     - 10.570 (+2.5%)
     - 12.612
     - 10.584 (+2.7%)
     - 10.503 (+1.9%)
   * - ``combinational_power_mw``
     - 4.633
     - 4.374 (-5.6%)
     - 9.494
     - 4.482 (-3.3%)
     - 3.780 (-18.4%)
   * - ``macro_power_mw``
     - 71.225
     - 71.314 (+0.1%)
     - 72.974
     - 71.349 (+0.2%)
     - 70.192 (-1.5%)

The own whole run comes within 0.1% of the recorded ``power_mw``, and the
clock tree within 0.1%. Sequential power is 2.5% high and combinational
power 5.6% low, and these are the parts of the method that differ:

* the stimulus: both benches draw the same kind of traffic, but from the
  random numbers of different simulators;
* the drawn values of the SRAM read data between accesses, which differ
  bit by bit between the two simulators;
* the flops before reset, unknown for the first 397 ns here and drawn at
  random in the sign-off;
* the clock port, whose activity the timer takes from the constraints'
  833 ps where the bench runs 834 ps (0.1%);
* the SRAM's Liberty, the kit's own here, where the sign-off reads a copy
  whose read data arcs are combinational.

Over the sustained traffic alone the grade draws 99.9 mW, 9.1 mW more than
over the whole run in the same method. The combinational logic draws 2.2
times as much (9.5 mW), switching power is 1.8 times as high, the flops and
the clock tree draw 2.3 mW more and the SRAM instances 1.7 mW more. The
SRAMs' clock pins take the same 25.8 mW in both, since their clock never
stops. The flow's own extraction (``6_final.spef``) gives 0.27 mW more than
the sign-off's, in switching power, 0.11 mW of it on the clock tree. A whole
run in four states gives 1.8 mW less than in two, nearly all of it switching
power of the read data and the logic that they feed.

Routed cells and area
~~~~~~~~~~~~~~~~~~~~~

``scripts/dump_cells.tcl`` lists the cells of ``synth.v`` and of the placed,
clock tree and final databases of the build, and ``scripts/routed_cells.py``
sorts the final database's cells by the step that made them, by name as in
the record of the cells added by the layout of A0. A synthesized cell is
resized when its function or drive changed, and kept at its drive when only
its threshold changed (or, for a flop, the scan swap). The SRAMs are left
out. Taps, which the sign-off's cell count and area leave out, are listed
apart, and fill is excluded.

.. list-table:: Routed cells by kind, release 1.2 build
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Same cells at synthesis (um2)
     - Resized
     - Same drive
   * - Synthesized logic
     - 40,788
     - 4,580.2
     - 4,628.2
     - 12,726
     - 5,782
   * - Scan flops
     - 9,202
     - 3,478.5
     - 2,688.2
     - 3,442
     - 5,756
   * - Clock gates
     - 27
     - 13.3
     - 7.1
     - 27
     - 0
   * - Port buffers
     - 249
     - 22.6
     -
     -
     -
   * - Transition repair buffers
     - 10,137
     - 942.6
     -
     -
     -
   * - Setup repair buffers and inverters
     - 9,575
     - 688.6
     -
     -
     -
   * - Setup repair, rebuilt logic
     - 1,555
     - 152.3
     -
     -
     -
   * - Clock tree buffers (98 of them SRAM launch buffers)
     - 581
     - 107.4
     -
     -
     -
   * - Hold buffers
     - 2,629
     - 154.9
     -
     -
     -
   * - Spares
     - 1,082
     - 129.3
     -
     -
     -
   * - Standard cells
     - 75,825
     - 10,269.9
     -
     -
     -
   * - Taps (not in the figures above)
     - 4,970
     - 144.9
     -
     -
     -
   * - Fill (excluded)
     - 513,284
     - 14,679.4
     -
     -
     -

The totals reconcile with the recorded run: 75,825 cells
(``placed_cells``) and 10,269.9 um2 (``cell_area_um2`` 10,269.904), both
without taps, fill and SRAMs. Synthesis gives 52,037 cells and 7,518.1 um2
(``synth_cells`` 52,037, SRAMs apart). The layout removed 2,020 synthesized
cells (194.6 um2), grew the rest by 748.6 um2 through resizing and the scan
swap, and added 25,808 cells (2,197.8 um2). The scan swap and resizing of
the flops alone add 790.3 um2, and the synthesized logic ends 48 um2 smaller
than it was synthesized. The placed database holds 72,421 cells and the
clock tree database 74,198, and routing adds the last 1,569 hold buffers and
58 transition repair buffers.

Placement's first transition repair reported these lines in ``3_place.log``::

   Found 6976 slew violations.
   Resized 3326 instances.
   Inserted 12491 buffers in 6677 nets.

The setup repair after it removed 4,683 buffers, inserted 10,972 and resized
66,093 cells (27,676 up, 10,782 down and 27,635 threshold swaps).

Each added buffer and inverter is charged to the synthesized net whose tree
it hangs from, and the nets are sorted by the first class that fits, in the
order below. A short net has under 16 loads in synthesis and spans under
100 um in the routed design. The learn write data class holds the nets that
reach the SRAMs' ``wd_in`` directly or through one synthesized inverter: the
router's ``write_data`` flops and their inverters, each bit into all eight
SRAMs along 417 to 485 um.

.. list-table:: Added buffers and inverters by net, release 1.2 build
   :header-rows: 1

   * - Net
     - Nets
     - Added
     - Port buffers
     - Transition repair
     - Setup repair
     - Hold
   * - ``scan_en``
     - 1
     - 1,360
     - 1
     - 725
     - 634
     - 0
   * - Port nets
     - 531
     - 1,758
     - 219
     - 717
     - 561
     - 261
   * - Learn write data into all eight SRAMs
     - 190
     - 3,475
     - 0
     - 1,432
     - 2,041
     - 2
   * - Fanout of 16 or more (selects, enables)
     - 881
     - 4,177
     - 0
     - 2,097
     - 2,004
     - 76
   * - Span of 100 um or more
     - 160
     - 905
     - 5
     - 362
     - 530
     - 8
   * - Short net, x1 flop output
     - 2,435
     - 4,241
     - 20
     - 2,171
     - 923
     - 1,127
   * - Short net, stronger flop output
     - 1,107
     - 1,683
     - 1
     - 689
     - 170
     - 823
   * - Short net, other x1 or weaker driver
     - 1,665
     - 2,516
     - 0
     - 1,008
     - 1,251
     - 257
   * - Short net, stronger driver
     - 851
     - 1,909
     - 2
     - 772
     - 1,109
     - 26
   * - Behind rebuilt logic, read data, reset
     - 3
     - 566
     - 1
     - 164
     - 352
     - 49

The transition repair's largest share is on short nets driven by x1 flop
outputs: 2,171 buffers, and its short nets' drivers are ``SDFHx1`` (1,793
nets), ``SDFHx2`` (540), ``FAx1`` (289) and inverters of x1 to x3. Next come
the selects and enables of 16 loads or more (2,097), the learn write data
(1,432) and ``scan_en`` (725, with 634 more from the setup repair, 1,360 in
all). The net with the most transition repair buffers after ``scan_en`` is
an ``INVx2`` output of 65 loads over 225 um (21), then the learn read flags
of the bank controllers (``u_bank[2].u_controller.compare_learn_read``, 18)
and the learn write data bits (15 or 16 each, up to 31 with the setup
repair's). Hold buffers sit mostly on short flop-to-flop nets (1,950 of
2,629).

Commands
~~~~~~~~

.. code-block:: sh

   make breakdown BREAKDOWN_BUILD=RELEASE_BUILD/cid_matcher_1200 \
       BREAKDOWN_SIGNOFF=RELEASE_BUILD/signoff/cid_matcher_1200
   make breakdown-selftest BREAKDOWN_BUILD=... BREAKDOWN_SIGNOFF=...   # the same two folders

``RELEASE_BUILD`` is the build folder of the release 1.2 build.
``make breakdown`` writes ``cells.txt``, ``busy.txt``, ``spans.txt`` and
``power.txt`` under ``build/breakdown/cid_matcher_1200`` in 6 to 7 minutes
at four threads, most of it in the two netlist runs with the SRAM model in
two states (about 3 minutes each, against 15 seconds in four states). A
second run at commit 3ca6053 into another folder gave the same four files. A level with its own RTL, bench, constraints or limits names them
too (``BREAKDOWN_RTL``, ``BREAKDOWN_BENCH``, ``BREAKDOWN_SDC``,
``BREAKDOWN_LIMITS``). For B0 of the grade, with its patched copies of the
RTL and bench and the grade's limits, which its configuration includes:

.. code-block:: sh

   make breakdown BREAKDOWN_BUILD=build/cid_matcher_1200_b0 BREAKDOWN_SIGNOFF=SIGNOFF_RUN_FOLDER \
       BREAKDOWN_RTL="$(python3 -c 'import json; print(" ".join(json.load(open("designs/cid_matcher_1200_b0.json"))["files"]))')" \
       BREAKDOWN_BENCH=build/cid_matcher_1200_b0/tb/cid_matcher_tb.sv

``make breakdown-selftest`` runs each script on a
broken copy of its input from a finished breakdown and passes only when
every one fails with its own message:

.. code-block:: text

   PASS routed_cells fails on a broken input: line not understood
   PASS routed_cells_count fails on a broken input: do not add up
   PASS saif_nets fails on a broken input: not understood
   PASS power_window fails on a broken input: first line is not the duration
   PASS power_groups fails on a broken input: activity.tcl missing
   PASS workload_span fails on a broken input: not a workload run

Not checked
~~~~~~~~~~~

The span's start rests on the order in which the bench's two threads run at
one clock edge. The header count over the span matches the bench's figure,
and a span shifted by one edge can give the same count. The busy counts come
from the simulator's RTL run, whose traffic is not the recorded run's. The
simulator's activity counts no transition for a pulse that rises and falls
within one instant, as the sign-off's does not (seen on a two-gate case
outside the project), but the two activity runs were not compared net by
net. Buffers are charged to nets as routed. The repeat of the placement
steps (``scripts/place_steps.tcl``) was not run on the grade, so the
transition repair's buffers are not split by the nets as they were before
the repair, and buffers that a later step removed are not seen. A Verilator
build of the routed netlist with the kit's cell models failed the workload
(8 errors, the first at cycle 6,258), so it was not used. The simulator marks its
two-state mode, which the SRAM model runs in here, as a trial. No sign-off
check was run. The recorded figures are read from the release run's folder.

The layout of B0 of the grade
-----------------------------

B0 of the grade is built by ``make grade-b0-gds`` from the patched copies
of the RTL in ``build/cid_matcher_1200_b0``, with the grade's constraints,
slot and spare plan and the settings of ``flow/cid_matcher_1200_b0.mk``. The
figures below are of commit f771d44 unless a row names another. Its recorded
sign-off run, at commit f771d44 with the pending row of commit 1a1338c, ends
``SIGNOFF OPEN``: 28 checks pass and the goal ``cell_area_um2`` is open.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   OPEN  goals        3 of 4 items passed
           fail cell_area_um2: 10289 (at most 9750) [open: ...]
   figures: ... cell_area_um2=10289 wire_length_um=7.3423e+05 power_mw=71.535 period_ns=0.833
            setup_slack_ns=0.030358 hold_slack_ns=0.008953 ...
   SIGNOFF OPEN cid_matcher_1200_b0 (not signed off): 28 passed; open: goals

The routed DEF's MD5 is 4bfab1bc459700323baa4520502f8589.

.. image:: ../doc/layout_1200_b0.png
   :width: 120
   :alt: routed layout of B0 of the grade, the grade's 49 spare groups marked in white and the 25 um reach around the used register in yellow

The picture is made by ``make doc/layout_1200_b0.png`` from the routed DEF.

A first whole run, on the build of commit 2f1ce86 (a third launch buffer,
power recovery), failed two checks::

   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.057976 ns (at most 0.04165), ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 5 ports meet logic with no buffer or pad between:
                ahb_haddr[10], ahb_haddr[11], ahb_haddr[7], ahb_haddr[8], ahb_haddr[9]

The port skew is explained below. The five AHB address bits meet one OR5
gate in this netlist, and the setup repair at placement took their buffers
out, power recovery or not. Commit f771d44 puts a buffer back on every read
input port that has lost its own after the last setup repair
(``flow/port_buffers.tcl``), here those five.

Measures
~~~~~~~~

Each measure was tried on a whole layout, from synthesis to the final
database, with its settings given on the make command line
(``make LEVEL=cid_matcher_1200_b0 RESULTS_DIR=build/TRIAL ... final`` with
the patched RTL files, four threads). Setup and hold are the flow's own
figures on its extraction, and cells and area come from ``make cell-count``
(standard cells without taps or fill, as the sign-off counts them). Power is
the sign-off's ``power_mw`` from a run with ``--only power`` of a copy of
the stepping's configuration that names the trial's files. The series
starts from the gates and A1's logic with the grade's repair settings, and
adds one measure a row.

.. list-table:: Measures, each row on the one above (commit f771d44)
   :header-rows: 1

   * - Layout
     - Cells
     - Area (um2)
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - SRAM clock gates, A1's logic, the grade's repair settings (25% slew
       margin, no ``scan_en`` tree)
     - 76,732
     - 10,378.9
     - +20.4
     - +7.3
     - 71.488
   * - Slew margin of the repairs after the tree and global routing 10%
     - 76,429
     - 10,334.7
     - +29.6
     - +7.4
     - 71.404
   * - Planned ``scan_en`` tree, BUFx4 for each 40 scan flops, then 40
       buffers each (the stepping as built)
     - 75,560
     - 10,288.9
     - +26.2
     - +8.9
     - 71.535 (recorded run)

The first two rows were made with the settings of commit f771d44 but
before its step that restores port buffers (five cells). The slew margin
gained 44 um2 here, and 39 and 70 um2 in two earlier series with the gate on
its leaf and a third launch buffer (the scripts of commit 2f1ce86), so it is
kept. The ``scan_en``
tree gained 46 um2 here and 12 and 16 um2 in the earlier series. Its own
nets do not show the gain: each of the tree's 255 buffers drives 40
scan-enable pins, about 41 fF, and the transition repair still adds 774
buffers on ``scan_en`` and the setup repair 449, 1,479 cells against the
grade's 1,360. A tree of 12 or 20 flops a buffer gave 1,562 and
1,561 cells on ``scan_en``. The gain therefore lies within the spread that
any change of the placement brings, which is about 50 um2 between trials.

Tried and not kept, each against its own starting point with the scripts of
commit 2f1ce86 or a trial change named in the row:

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
   * - Synthesis mapped for the repairs' 81 ps (``set_max_transition`` on
       the design in a trial change of the synthesis script)
     - The netlist was identical to one without it, and the flops stayed
       at drive 1.
   * - Drivers sized up before the transition repair where the next drive
       costs less area than a BUFx2 (a step of the placement,
       ``flow/size_drivers.tcl`` at 2f1ce86, ``SIZE_DRIVERS_TARGET=81``)
     - In the first layout with it, 7,368 drivers were sized up and
       placement added 3,465 fewer transition buffers, but the flops grew
       by 152 um2. The area rose by 14 um2 (10,368.2 against 10,353.9),
       and in an earlier series by 19 um2 and 0.54 mW.
   * - Power recovery (``repair_timing -recover_power 100``) after the
       last setup repair of the clock tree and global routing steps
     - −43 um2 in one series and +52 um2 in the other, −0.19 mW. The
       repair took most of its own work back (``The repair is taken back
       ... it saved no area, or it cost slack``).
   * - The learn write data in two copies, one for the north banks and one
       for the south, as copies of the ``write_data`` registers in
       synthesis with the slot's floorplan read (a trial synthesis script
       outside the project)
     - +149 um2 (10,450.3), setup −4.0 ps. The layout held 122 more flops,
       and its write data nets, each into four SRAMs, still took 3,145
       added cells against 3,116 into eight.
   * - Placement density 0.70 and 0.80 (the grade's 0.60)
     - +9 and −56 um2, 71.726 and 71.471 mW. At 0.80 the global route
       report lists 2,783 congested places against 1,547.
   * - LVT in place of RVT in synthesis
     - +195 um2
   * - The layout tool's own pricing of area against period, and its
       spending of slack on area (a trial hook outside the project)
     - +13 and +110 um2
   * - ``scan_en`` and ``test_mode`` held at 0 during the setup repairs, as
       in both modes of the sign-off (a trial change outside the project)
     - −40 um2 against the stepping without a tree, 1,293 cells on
       ``scan_en``; within the spread, and the setup repair still added
       391 cells there

The area goal
~~~~~~~~~~~~~

The goal of 9,750 um2 is missed by 539 um2 and stays in
``signoff/pending``. Three attempts aimed at the three largest parts of the
layout's 2,267 um2: the repairs' margins and the planned trees, the drive of
the cells that the transition repair buffers, and the learn write data into
all eight SRAMs. The best gave about 90 um2 against the grade's settings on
the same netlist. The transition repair adds 10,285 buffers (952 um2) and
the setup repair 11,468 cells (871 um2), as in the grade, because the nets
that they repair are short nets of x1 flops and gates with four or more
loads, nets of 16 loads or more and the crossbar, which no setting above
changes. A smaller layout would take changes to the netlist, such as flops
of a stronger drive in synthesis or fewer loads on the flops' outputs.

SRAM clock gates and the advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate is an ``ICGx4_ASAP7_75t_L``, sized in the placement step, and is
clocked from the tree one level above its leaf buffer. The first layouts
had the gate on its leaf and a third SLVT buffer in the launch registers'
branch. With an SLVT gate the advance reached 69.9 ps at SS against its
75 ps bound. With the LVT gate it stayed within 51 to 57 ps, but the sign-off
failed ``port_skew``: the learn write data registers are port registers, and
the third buffer put them 58 ps after the port registers' mean at SS
(bound 41.65 ps)::

   fail port_skew/func/SS/clk: 0.057976 ns (at most 0.04165),
        u_router.write_data[11]$_DFF_P_/CLK at 0.3071, mean 0.2491

Clocked a level higher, the gate makes up for its own delay and the launch
branch keeps the grade's two buffers. The recorded run gives a port skew of
41.0 ps (the grade 40.7 ps). The clock check on the routed design:

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 of the grade
     - Grade
   * - SRAM clock advance at FF
     - 22.0 to 32.7 ps (at least 15)
     - 20.7 to 26.1 ps
   * - SRAM clock advance at SS
     - 51.4 to 64.0 ps (at most 75)
     - 52.9 to 60.7 ps
   * - Gate enable setup slack at SS
     - 187.9 to 485.9 ps
     -
   * - Gate enable hold slack at FF
     - 97.2 to 219.2 ps
     -
   * - Hold buffers, on SRAM input paths
     - 2,166, none
     - 2,629, one

The worst transition of the recorded run is the clock pin of bank 0's gate,
78.8 ps at SS, on the longer net from the level above the leaf.

Before and after
~~~~~~~~~~~~~~~~

Both columns are recorded sign-off runs and ``make breakdown`` on their
builds (the grade: release 1.2 build of 833d8dc; B0 of the grade: commit
f771d44 and its recorded run). Power and IR drop rest on the SRAM's
typical-only view and the 5.4 mW a SRAM that the limits add, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - B0 of the grade
   * - ``power_mw``, whole workload
     - 90.721
     - 71.535
   * - Internal, switching, leakage (mW)
     - 39.046, 7.313, 1.162
     - 21.032, 6.129, 1.175
   * - Clock tree, sequential, combinational (mW)
     - 4.556, 10.308, 4.633
     - 5.478, 10.217, 4.104
   * - SRAMs with the 43.2 mW added (mW), of it their clock pins
     - 71.225, 25.80
     - 51.736, 7.29
   * - Power over the sustained traffic alone (own run, mW)
     - 99.880
     - 87.514
   * - SRAM busy, whole run and sustained span (RTL)
     - 28.4%, 62.7%
     - 28.3%, 62.7%
   * - Standard cells, area (um2)
     - 75,825, 10,269.9
     - 75,560, 10,288.9
   * - Transition repair, setup repair buffers and rebuilt logic (cells)
     - 10,137, 9,575, 1,555
     - 10,285, 9,357, 2,111
   * - ``scan_en`` tree, port buffers, clock tree buffers (cells)
     - 0, 249, 581
     - 255, 292, 633
   * - Hold buffers (cells, um2)
     - 2,629, 154.9
     - 2,166, 128.2
   * - SLVT share of the routed netlist
     - 10.7%
     - 11.7%
   * - Setup slack at SS, hold slack (FF)
     - +34.4 ps, +8.3 ps
     - +30.4 ps, +9.0 ps
   * - Worst transition
     - 69.2 ps
     - 78.8 ps (a gate's clock pin)
   * - Signal wire, vias
     - 734,515 um, 850,872
     - 734,229 um, 842,129
   * - Static IR drop
     - 0.97%
     - 0.70%

The gates stop the SRAM clocks on 71.7% of the run's edges and take
18.5 mW off the SRAMs' clock pins, as planned. The clock tree draws 0.9 mW
more, for the eight gates and the longer nets to them, and the flops and
gates 0.6 mW less. Over the sustained traffic the banks are busy 62.7% of
the time, and B0 of the grade draws 12.4 mW less than the grade there.

Commands
~~~~~~~~

.. code-block:: sh

   make grade-b0-gds grade-b0-views                 # 8 threads
   signoff run signoff/cid_matcher_1200_b0.toml --record --out build/signoff_gb0 -j 10
   make grade-b0-checks                             # own checks, all passed
   make breakdown BREAKDOWN_BUILD=build/cid_matcher_1200_b0 BREAKDOWN_SIGNOFF=build/signoff_gb0 \
       BREAKDOWN_RTL="..." BREAKDOWN_BENCH=build/cid_matcher_1200_b0/tb/cid_matcher_tb.sv
   make cell-count RESULTS_DIR=build/TRIAL

Not checked
~~~~~~~~~~~

The trials of the table of measures not kept were run once each, so the
spread between layouts (about 50 um2) was seen only across these runs, not
measured by repeated draws. The write data copies, the layout tool's own
settings and the holding of ``scan_en`` in the setup repairs were run with
scripts that are not in the project. Power of the trials was run only for
the rows that give it. The bench of B0 of the grade at both periods and its
self-test ran at commits 43c3db0 and 3af516e; the patches and the bench have
not changed since, and the sign-off's own bench check passed in the recorded
run. The scan chains were not ordered after the clock tree,
which could take hold buffers off the scan inputs.
