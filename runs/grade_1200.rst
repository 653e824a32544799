1.2 GHz grade
=============

The grade was first laid out from synthesis at commit d2f2f7c (``make
grade-gds``), with the flow settings of the released A0 and its own
constraints: ``clk`` at 833 ps, 10 ps of hold uncertainty on every clock and
90 ps of transition on data nets. The floorplan takes the outline and every
pin from A0's floorplan, and places the SRAMs by the released script, so the
slot is A0's. That run passed the sign-off's slack, electrical, clock and
frozen checks, with the learn window paths at +16.3 ps. The second run, at commit ac8a229, keeps the hold
repair's delay cells off the learn window D nets and is the grade that was
signed off.

Synthesis against 833 ps gave 52,037 cells (5.7% SLVT), 2.2% more than the
released 50,899 (4.3% SLVT). With the SRAMs they take 18,754 um2 of the
37,325 um2 outline, a starting utilization of 50.2% against the 52% bound.

.. list-table::
   :header-rows: 1

   * - Stage, flow figures
     - A0 at 889 ps (859ec5e)
     - Grade at 833 ps, first run (d2f2f7c)
   * - Synthesis, cells and SLVT share
     - 50,899, 4.3%
     - 52,037, 5.7%
   * - Placement, worst path before setup repair
     - -391.9 ps, ``u_learn.window[147]``
     - -348.0 ps, ``u_learn.bank_request_bank[2]``
   * - Placement, setup after repair, cells, cell area, SLVT share
     - +28.1 ps, 66,265, 9,350 um2, 7.6%
     - +35.4 ps, 71,556, 9,848 um2, 11.5%
   * - Clock tree, setup and hold
     - +29.4 and +10.0 ps
     - +7.4 and +10.0 ps
   * - Global route, setup and hold
     - +3.6 and +10.7 ps
     - +7.2 and +8.9 ps
   * - Global route, edges over the adjusted capacity (all with free tracks)
     - 2,124
     - 169
   * - Detailed route, violations
     - 0
     - 0
   * - Final, extracted, setup and hold
     - +38.7 and +10.3 ps (5 ps uncertainty)
     - +17.3 and +8.5 ps (10 ps uncertainty)
   * - Routed standard cells, SLVT share
     - 68,284, 8.7%
     - 74,759, 10.8%

Placement adds 554 port buffers and 12,566 transition buffers, against 9,510
at A0, because the transition limit falls from 120 to 90 ps (the cause is
given in `placement_growth`_). The setup repair then removes 4,583 buffers,
inserts 10,989 and resizes most cells, 27,283 of them to another threshold.
The clock tree step adds 804 hold buffers and the repair after global
routing 1,244.

The committed picture ``doc/layout_1200.png`` has since been drawn again
from the grade with spares of release 1.2 (see the run record of the grade
with spare cells). The layout of this run is drawn by
``make doc/layout_1200.png`` on a build of its commit.

Worst paths by group
--------------------

``make grade-path-groups`` (``GROUPS_STAGE=3_place`` for placement, with
ideal clocks and estimated wires, else the routed design with its extracted
parasitics and built tree) gives the worst setup slack at SS and hold slack
at FF of each pipeline group. Slacks are in ps, from the first run.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement, setup
     - Routed, setup
     - Routed, hold
     - Routed worst setup path
   * - Hash stage 1
     - +35.4
     - +27.3
     - +12.6
     - ``u_input.header_window[158]`` to ``u_hash.stage_high_b[23]``
   * - Learn window
     - +68.8
     - +17.3
     - +12.2
     - ``u_learn.class_length[4]`` to ``u_learn.window[11]``
   * - Request transport, all banks
     - +467.8
     - +472.6
     - +12.0
     - ``u_router.request_row[51]`` to ``u_bank[6]`` (south inner, east)
   * - SRAM inputs
     - +115.7
     - +89.2
     - +13.4
     - ``u_router.write_data[34]`` to bank 0 ``wd_in[34]``
   * - SRAM read data
     - +96.2
     - +70.8
     - +180.5
     - bank 4 ``rd_out[27]`` to ``result_handle[10]``
   * - Result transport, all banks
     - +581.9
     - +584.4
     - +11.9
     - ``u_bank[6].result_valid`` to ``u_resolver.arrived_valid[6]``
   * - Input ports
     - +68.8
     - +20.1
     - +11.0
     - ``lrn_valid`` to ``u_learn.window[111]``
   * - Output ports
     - +63.4
     - +62.9
     - +39.3
     - ``u_clear.clear_busy`` to ``lrn_ready``

The transports of the far banks, the plan's 240 and 261 um with the released
tree's skew against them, keep +477 to +498 ps (requests to banks 0, 3, 4
and 7) and +587 to +619 ps (results from the same banks) after routing, so
the 2.5 and 2.3 ps per um of the plan's budget are far from binding. The
SRAM input hold (-16.1 ps at placement with ideal clocks) is met by the SRAM
clock advance, 45.8 to 54.2 ps at SS and 21.7 to 22.9 ps at FF by ``make
grade-check-clocks``, within the plan's bounds of 75 ps at SS and 15 ps at
FF. The same check reads 333.6 ps of insertion and 61.4 ps of skew at SS.

Learn window hold cells
-----------------------

No group missed at any stage of the first run, so no class needed a fix. The
learn window was the worst group after routing, and the sign-off's worst
path shows why:

.. code-block:: text

   lrn_valid (in)                                  input external delay 355 ps
   11 buffers and inverters of the lrn_valid tree  190 ps
   _093068_/Y (AO332x1_ASAP7_75t_R)                 67 ps
   hold30545, hold33220, hold32347 (HB1xp67)        95 ps
   u_learn.window[111]/D                            slack +16.3 ps at SS

Every window register is loaded through one multiplexer, which takes the
learn data pin, ``lrn_valid`` and the mask from ``class_length``. The learn
data pins have a minimum input delay of 0 ps, so their paths to the window
need hold delay cells, and the hold repair put them on the multiplexer's
output, the D net that the long ``lrn_valid`` and ``class_length`` paths
share. 145 of the 160 window D pins were driven by a delay cell after
routing. The hold path from ``lrn_data[143]`` kept +40.4 ps at FF behind its
three cells. `learn_window_path`_ found the same at A0.

The fix holds the window D nets (``HOLD_KEEP_OFF_D = u_learn.window*`` in the
grade's settings) while ``repair_timing -hold`` runs after the clock tree and
after global routing, so that the delay cells go on the data branches, whose
setup slack is large. A trial of the clock tree step on the first run's
placement moved the learn window paths off the worst list (+7.4 ps before,
the worst being now ``u_hash.stage_high_a[76]`` at +21.7 ps) with the same
804 hold cells. The whole flow then gave:

.. list-table::
   :header-rows: 1

   * - Flow figure
     - First run (d2f2f7c)
     - Window D nets held (ac8a229)
   * - Clock tree, setup and hold
     - +7.4 and +10.0 ps
     - +21.7 and +10.0 ps
   * - Global route, setup and hold
     - +7.2 and +8.9 ps
     - +8.1 and +9.3 ps
   * - Final, setup and hold
     - +17.3 and +8.5 ps
     - +23.2 and +6.7 ps
   * - Learn window group, setup after routing
     - +17.3 ps
     - +31.8 ps
   * - Window D pins driven by a delay cell
     - 145 of 160
     - 3 of 160
   * - Hold cells inserted after the clock tree and after global routing
     - 804 and 1,244
     - 804 and 1,158
   * - Routed standard cells, SLVT share
     - 74,759, 10.8%
     - 74,463, 9.7%

After the fix the worst setup paths are a carry of the event counters
(``u_control.u_csr.counts[34]`` to ``counts[63]``, +23.2 ps), the header
port into ``u_input.header_window`` (+26.0 ps) and the first hash stage
(+31.2 ps). The worst hold paths are scan inputs of router slot registers
(+6.7 ps at FF by the flow). The transports keep +461.6 ps and more
(requests) and +584.8 ps and more (results). A0 has no such setting, and its
DEF is unchanged.

Sign-off
--------

``signoff run signoff/cid_matcher_1200.toml --only
slack,electrical,clocks,frozen`` on the first run:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 243 s
   PASS  electrical   13 of 13 items passed, 785 s
   PASS  slack        36 of 36 items passed, 787 s
   PASS  clocks       16 of 16 items passed, 1718 s
   figures: period_ns=0.833 setup_slack_ns=0.016326 hold_slack_ns=0.008666

Setup was +16.3 ps at SS (``lrn_valid`` to ``u_learn.window[111]``), +137.5
ps at TT and +184.1 ps at FF. Hold was +8.7 ps at FF with 10 ps of
uncertainty (``u_router.request_fingerprint[181]`` to ``u_router.g_slot[1]
.fingerprint_q[63]``) and +29.9 ps at SS. The worst data transition was
85.4 ps against 90 ps.

The same run of ``slack`` and ``electrical`` on the second run (commit
ac8a229) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 742 s
   PASS  slack        36 of 36 items passed, 743 s
   figures: period_ns=0.833 setup_slack_ns=0.02955 hold_slack_ns=0.006227

Setup rose to +29.5 ps at SS (``hdr_valid`` to
``u_input.header_window[32]``, then the counter carry at +29.6 ps), and hold
fell to +6.2 ps at FF (``u_router.request_fingerprint[211]`` to
``u_router.g_slot[0].fingerprint_q[48]``). The worst data transition fell to
80.0 ps.

The floorplan check holds the placed and routed grade to the released slot
(outline, SRAM places and orientations, 604 pins with their shapes, layers
and order along each edge) and reads a starting utilization of 50.2%. Its
self-test fails on a copy with one result pin moved by one track. ``make
grade-check-clocks`` on the first run read 333.6 ps of insertion and 61.4 ps
of skew at SS, and an SRAM clock advance of 45.8 to 54.2 ps at SS and 21.7 to
22.9 ps at FF, within the plan's bounds of 75 ps at SS and 15 ps at FF.

Recorded sign-off run
---------------------

``make signoff GRADE_SIGNOFF_FLAGS="--record -j 6" SIGNOFF_FLAGS="-j 6"`` on
a clean checkout of commit ac8a229 built A0, B0 and the grade with their
views and ran the grade's whole sign-off first:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1532 s
   PASS  routing      6 of 6 items passed, 1573 s
   PASS  clocks       16 of 16 items passed, 2225 s
   PASS  drc          3 of 3 items passed, 2426 s
   PASS  mutants      2 of 2 items passed, 2554 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cid_matcher_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, recorded run of 859ec5e
     - Grade, recorded run of ac8a229
   * - Setup slack at SS, TT, FF
     - +48.9, +170.3, +236.4 ps
     - +29.5, +136.3, +192.3 ps
   * - Hold slack at FF, SS (uncertainty)
     - +9.5, +24.5 ps (5 ps)
     - +6.2, +28.3 ps (10 ps)
   * - Worst data transition (limit)
     - 89.6 ps (120 ps)
     - 80.0 ps (90 ps)
   * - Clock latency, skew, port register skew
     - 258, 53.8, 14.2 ps
     - 270, 54.9, 9.8 ps
   * - Standard cells, cell area
     - 68,284, 9,557 um2
     - 74,463, 10,161 um2
   * - Power, static IR drop
     - 84.6 mW, 0.91%
     - 90.6 mW, 0.97%
   * - Bench rate
     - 545.6 Mpps
     - 545.6 Mpps at the bench's constant, 581.97 Mpps at 1.2 GHz
   * - Mutants caught
     - 96.7% and 90%
     - 93.3% and 90%

In the same ``make signoff``, the grade's own checks passed on its routed
design: ``check-clocks`` (22 passed, 0 failed; insertion 334.8 ps and skew
63.8 ps at SS, SRAM advance 46.3 to 55.5 ps at SS and 21.0 to 23.1 ps at FF),
``list-unscanned`` (4 of 9,202 flops off the chains, all synchronizer first
stages), the SLVT share (5.7% synthesized, 9.7% routed), the floorplan check
against A0's routed DEF (30 targets met) and its moved-pin self-test.

The same ``make signoff`` went on with A0's whole sign-off run (``SIGNOFF
PASS cid_matcher: 28 passed``, record 22 of 22 within its bounds), A0's clock
check (22 passed) and off-chain flops, and B0's whole run (``SIGNOFF PASS
cid_matcher_b0: 29 passed``). It then stopped in B0's disturbance check with
``OSError: [Errno 28] No space left on device``, because earlier builds had
filled the disk. Once the disk was cleared, ``make b0 check-disturbance
check-hold-buffers equiv-b0`` on the same build passed (0.018% disturbed,
hold buffers 0.64% of the cell area, B0 equal to A0's netlist and to the
RTL).

The mutants check of the grade's run left survivor 27 (bit 3 of
``pending_a_q`` of resolver entry 7) beside 29, 98 and 109. At 0.889 ns only
the random run with seed 1 catches it, by one learn access that holds the
class 3 bucket A probe of a header in entry 7, and at 0.833 ns the same seed
draws other traffic. A resolver bench now catches it at both periods
(`mutant_27`_).

Release runs
------------

Release 1.1 was built from a clean checkout of commit e002dae. ``make
signoff SIGNOFF_FLAGS="--release -j 5"`` there ran beside the sign-off of
ac8a229 and a CI run, and its grade run lost the routing check
(``openroad exited with -9`` in one routing tile, killed for memory), after
which A0's DRC stopped on a full disk. The same steps were then run one at a
time on the same build:

.. code-block:: text

   signoff run signoff/cid_matcher_1200.toml --release -j 6
   SIGNOFF PASS cid_matcher_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff run signoff/cid_matcher.toml --release -j 3
   SIGNOFF PASS cid_matcher: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff run signoff/cid_matcher_b0.toml -D a0=build/cid_matcher -D b0=build/cid_matcher_b0 --release -j 4
   SIGNOFF PASS cid_matcher_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Each compared its figures with ``runs/signoff.csv``. The grade's checks
(``check-clocks`` 22 passed, ``list-unscanned``, ``check-vt-routed``,
``check-floorplan`` 30 targets met, ``check-slot-selftest``,
``check-slot-lef`` and its self-test), A0's ``check-clocks`` (22 passed) and
``list-unscanned``, and B0's ``check-disturbance``, ``check-hold-buffers``,
``equiv-b0`` and ``equiv-b0-rtl`` passed on the same build.

A0 and B0 rebuilt
-----------------

The flow scripts now read the constraints of the level being built, the
Makefile builds a level in its own folder, and the hold setting above is
read only by the grade. The released steppings rebuild unchanged. Each DEF
below was built from a clean checkout with the thread count of the flow
settings (8):

.. list-table::
   :header-rows: 1

   * - Design
     - Commit of the build
     - MD5 of ``6_final.def``
   * - A0
     - 859ec5e (recorded sign-off run of A0)
     - 68821b8c4f169491494aef930e172927
   * - A0
     - 3230dac (recorded sign-off run of B0)
     - 68821b8c4f169491494aef930e172927
   * - A0
     - ac8a229 (``make signoff``)
     - 68821b8c4f169491494aef930e172927
   * - B0
     - 3230dac (recorded sign-off run of B0)
     - a2388cab5401c8eead7681e8b731b69e
   * - B0
     - ac8a229 (``make signoff``)
     - a2388cab5401c8eead7681e8b731b69e
   * - Grade
     - ac8a229, in the working folder and in ``make signoff``
     - 3b60d1f9bfc1cc2cd8c8b2e840d3f609

What was not done
-----------------

The ``class_length`` registers still lie far from the window registers, and
no placement region was tried for them. The transition buffers at placement
(12,566, driven by the 90 ps limit) were not reduced. Hold at FF fell by 2.5
ps with the fix, to +6.2 ps, on scan input paths inside the router that the
fix does not touch; why they moved was not traced.

.. _placement_growth: placement_growth.rst
.. _mutant_27: mutant_27.rst
.. _learn_window_path: learn_window_path.rst
