Releases
========

Each release is tagged on the commit that records its sign-off and built
from the commit named beside it. Its runs compare their figures with
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Contents
     - Signed off by
   * - 1.0
     - 1f5c5a1 (tag ``v1.0``), built from cb027c4
     - A0 and B0 at 1.125 GHz, five length classes
     - ``make signoff SIGNOFF_FLAGS="--release -j 10"`` on a clean checkout
       of cb027c4: A0 and B0 SIGNOFF PASS, and the project's own checks
   * - 1.1
     - ab4f2f0 (tag ``v1.1``), built from e002dae
     - A0 and B0 as released, and the 1.2 GHz grade
     - The release runs of the grade, A0 and B0 on a clean checkout of
       e002dae, SIGNOFF PASS each, and the project's own checks (see
       `grade_1200`_)
   * - 1.2
     - The commit that adds this row (tag ``v1.2``), built from 833d8dc
     - A0 and B0 as released, the grade with spare cells, and A1
     - ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean checkout
       of 833d8dc, 68 minutes without error: the grade, A1, A0 and B0
       SIGNOFF PASS, and the project's own checks (see `grade_spares`_ and
       `a1_eco`_)
   * - 1.3
     - The commit that adds this row (tag ``v1.3``), built from 6ffe47e
     - A0, B0, the grade with spares and A1 as released, and B0 of the grade,
       not signed off: its area goal is open
     - ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean checkout
       of 6ffe47e, 93 minutes without error: the grade, A1, A0 and B0
       SIGNOFF PASS, B0 of the grade SIGNOFF OPEN on ``cell_area_um2``, and
       the project's own checks (see `grade_b0`_)
   * - 1.4
     - 971958e (tag ``v1.4``), built from fb4c555
     - The five steppings of 1.3 as released, and the 8k-entry derivative
     - ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean checkout
       of fb4c555, 103 minutes without error: the grade, A1, the derivative,
       A0 and B0 SIGNOFF PASS, B0 of the grade SIGNOFF OPEN on
       ``cell_area_um2``, and the project's own checks (see
       `derivative_8k`_)
   * - 1.5
     - The commit that adds this row (tag ``v1.5``), built from edaa698
     - The six steppings of 1.4 as released, with the derivative's outline
       in its locked limits and its bench's added checks
     - ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean checkout
       of edaa698, 126 minutes without error: the grade, A1, the derivative,
       A0 and B0 SIGNOFF PASS, B0 of the grade SIGNOFF OPEN on
       ``cell_area_um2``, and the project's own checks
   * - 1.6
     - The commit that adds this row (tag ``v1.6``), built from 7b62d62
     - The six steppings with the SRAM's setup and hold checks at 55 ps, all
       built again, A1 on the new grade and B0 of the grade with its own
       buffer for shared SRAM clock gates
     - ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on a clean checkout
       of 7b62d62, 125 minutes without error: the grade, A1, the
       derivative, A0 and B0 SIGNOFF PASS, B0 of the grade SIGNOFF OPEN on
       ``cell_area_um2``, and the project's own checks (see `sram_checks`_)

Release 1.6
-----------

Release 1.6 times the SRAM's setup and hold checks at 55 ps in the constraints
of every stepping. Every stepping was built again, A1 is mapped on the grade's
new layout, and B0 of the grade gives SRAM clock gates that share a branch of
the tree a buffer of their own (run record "SRAM setup and hold at 55 ps"). It
was made from a clean checkout of commit 7b62d62 beside the lock: ``make
signoff SIGNOFF_FLAGS="--release -j 14"`` rebuilt the six steppings and wrote
their views. The grade (30 passed), A1 (30), the derivative (29), A0 (29) and
B0 (30) ran as release runs and ended ``SIGNOFF PASS``. B0 of the grade ran
without ``--release``, since its goal ``cell_area_um2`` is listed in
``signoff/pending``, and ended ``SIGNOFF OPEN`` (29 passed). Every own check
of the six passed on the same build, and the check of the views passed on all
six steppings. The routed DEFs have the recorded MD5s: A0
037771f2dea5b7a8c0174dc21cd701e5, B0 c6ced7bd3d8d8cceac720a13d5397d65, the
grade 25294bbfc1f8190c7d417604dc971533, A1 14e44d04ed8e3e48b326a6a6f8bb73df,
B0 of the grade cf05acbea254f69b66e22626b9bdcd02 and the derivative
45f8af0cead11dd12832f964186c35a5. The run ended without error in 125 minutes
(7,524 s), beside the CI run below. The commits after 7b62d62 change only
documents and run records.

CI: on a clean clone of commit 7b62d62, 36 passed and 0 failed in 15 minutes
10 seconds at four threads, beside the release run.

Release 1.5
-----------

Release 1.5 keeps the six steppings of release 1.4 and their layouts. The
derivative's outline goal (``die_area_um2`` at most 59,257 um2) stands in its
locked limits and no longer in its sign-off configuration. Its bench holds
every header to the bound of 18 cycles for a header held by conflicts and
measures one repeated window beside back-to-back learn writes (554 Mpps at
1.2 GHz), and a unit bench of its bank checks the lowest-slot order of hits
(``runs/derivative_8k.rst``). It was made from a clean checkout of commit
edaa698 beside the lock: ``make signoff SIGNOFF_FLAGS="--release -j 14"``
rebuilt the six steppings and wrote their views. The grade ``SIGNOFF PASS``
(30 passed), A1 (30), the derivative (29, with its record compared), A0 (29)
and B0 (30) ran as release runs. B0 of the grade ran without ``--release``,
since its goal ``cell_area_um2`` is listed in ``signoff/pending``, and ended
``SIGNOFF OPEN`` (29 passed) as recorded. Every own check of the six passed
on the same build, and the check of the views passed on all six steppings
(528 arcs each) with its self-test. The routed DEFs have the recorded MD5s:
A0 68821b8c4f169491494aef930e172927, B0 a2388cab5401c8eead7681e8b731b69e,
the grade fde3bed5e605e58791a5e7ff22d40299, A1
35459ad9044ef2c6ebc3be521bb65317, B0 of the grade
4bfab1bc459700323baa4520502f8589 and the derivative
f5032eb58539cb69073bc02cf53b1a68. The run ended without error in 126
minutes (7,543 s) on a machine that ran nothing else. The commits after
edaa698 change only documents and run records.

CI: on a clean clone of commit 99c60aa, with the derivative's bank unit
bench and its self-test added, 36 passed and 0 failed in 16 minutes 9
seconds at four threads, beside the derivative's recorded sign-off run.

Release 1.4
-----------

Release 1.4 adds the 8k-entry derivative. It was made from a clean checkout
of commit fb4c555 beside the lock: ``make signoff SIGNOFF_FLAGS="--release
-j 14"`` rebuilt A0, B0, the grade with spares, A1, B0 of the grade and the
derivative and wrote their views. CI ran on a clean clone of 9548376 beside
it for its first 12 minutes. The grade ``SIGNOFF PASS`` (30 passed), A1
(30), the derivative (29, with its record compared) and A0 (29) ran as
release runs. B0 of the grade ran without ``--release``, since its goal
``cell_area_um2`` is listed in ``signoff/pending``, and ended ``SIGNOFF
OPEN`` (29 passed) as recorded. Every own check of the six passed on the same build. The routed DEFs have
the recorded MD5s: A0 68821b8c4f169491494aef930e172927, B0
a2388cab5401c8eead7681e8b731b69e, the grade
fde3bed5e605e58791a5e7ff22d40299, A1 35459ad9044ef2c6ebc3be521bb65317, B0
of the grade 4bfab1bc459700323baa4520502f8589 and the derivative
f5032eb58539cb69073bc02cf53b1a68. B0 ``SIGNOFF PASS`` (30 passed) as a
release run, and its disturbance, hold-buffer and equivalence checks passed.
The check of the views passed on all six steppings (528 arcs each) with its
self-test. The run ended without error in 103 minutes (6,201 s). The commits
after fb4c555 change only documents and run records.

CI: on a clean clone of commit 9548376, with the derivative's design and
bench checks, synthesis and placement, floorplan check, early sign-off run
and equivalence, 34 passed and 0 failed in 11 minutes 53 seconds at four
threads.

Release 1.3
-----------

Release 1.3 was made from a clean checkout of commit 6ffe47e beside the
lock, on a machine that ran nothing else: ``make signoff
SIGNOFF_FLAGS="--release -j 14"`` rebuilt A0, B0, the grade with spares, A1
and B0 of the grade, wrote their views and ended without error in 93
minutes (5,573 s). The grade ``SIGNOFF PASS`` (30 passed), A1 (30), A0 (29)
and B0 (30) ran as release runs. B0 of the grade ran without ``--release``,
since its goal ``cell_area_um2`` is listed in ``signoff/pending``, compared
its figures with ``runs/signoff.csv`` and ended ``SIGNOFF OPEN`` (29
passed; 10,289 um2 against at most 9,750). Every own check of the five
passed on the same build, B0 of the grade's among them: the clock check with
the gates' enable slack, off-chain flops, SLVT share, floorplan check with
its spares and starting utilization, slot checks against A0's routed DEF and
abstract with their self-tests, scan shift through every chain of the routed
netlist and the four-state reset simulations of its patched RTL, synthesis
and routed netlist. The check of the views passed on all five steppings
(528 arcs each). The routed DEFs have the recorded MD5s: A0
68821b8c4f169491494aef930e172927, B0 a2388cab5401c8eead7681e8b731b69e, the
grade fde3bed5e605e58791a5e7ff22d40299, A1
35459ad9044ef2c6ebc3be521bb65317 and B0 of the grade
4bfab1bc459700323baa4520502f8589. The commits after 6ffe47e change only
documents, run records and the reason text of the pending row.

Release 1.2
-----------

Release 1.2 was made from a clean checkout of commit 833d8dc on a machine
that ran nothing else: ``make signoff SIGNOFF_FLAGS="--release -j 14"``
rebuilt A0, B0, the grade with spares and A1, wrote their views and ended
without error in 68 minutes (4,054 s). The four release runs each compared
their figures with ``runs/signoff.csv`` and passed: the grade ``SIGNOFF
PASS`` (30 passed), A1 (30), A0 (29) and B0 (30). Every own check passed on
the same build: the grade's clock check, off-chain flops, SLVT share,
floorplan check with its spare self-test and slot checks with their
self-tests; A1's check of the grade's DEF and its self-test, scan shift,
four-state reset simulations, the grade's checks run on A1 and its
equivalence with the grade and that check's self-test; A0's clock check and
off-chain flops; and B0's disturbance (read from B0's whole run), hold-buffer
and equivalence checks. The routed DEFs have the recorded MD5s: A0
68821b8c4f169491494aef930e172927, B0 a2388cab5401c8eead7681e8b731b69e, the
grade fde3bed5e605e58791a5e7ff22d40299 and A1
35459ad9044ef2c6ebc3be521bb65317. A first such run at commit f245886 passed
the grade's and A1's release runs and stopped in A1's own checks, on the slot
self-test, whose copy moved a supply pin of A1's abstract, which the check
does not judge; commit 833d8dc moves a signal pin instead, and the run was
repeated whole. A two-thread layer comparison of the masks ran beside the
first run only. The commits after 833d8dc change only documents and run
records, add the check of the views below, and fold repeated code of A1's
placement plan and of the final stage into shared helpers; rerun on the
release build, the plan, the grade's and A1's routed DEF, netlist, SPEF and
reports came out byte for byte the same.

After the release, ``make check-views`` was added, and ``make signoff`` and
every build of a stepping's views now end with it: each delay arc of the
timing views (clock to output, clock tree paths) must fall from SS to TT to
FF, which fails where a view was written with several corners loaded and the
fast model took the slow delays. Run on the views that the release run of
833d8dc wrote, it passed for A0, B0, the grade and A1 (528 arcs each, the FF
delay 0.49 to 0.65 of the SS one), and its self-test
(``make check-views-selftest``) saw it fail with the SS model in the FF
model's place (528 arcs out of order) and with one FF arc raised (1). The
views were already written one corner a session; nothing in them changed.

Release 1.1
-----------

Release 1.1 was made from a clean checkout of commit e002dae, built by
``make gds b0 b0-gds views grade-gds grade-views`` as ``make signoff``
builds. ``make signoff SIGNOFF_FLAGS="--release -j 5"`` there was stopped
by the machine (the grade's routing check killed for memory while another
sign-off run and CI shared it, then a full disk), so its steps were run one
by one on the same build: ``signoff run --release`` of the grade
(``SIGNOFF PASS``, 29 passed), of A0 (28 passed) and of B0 (SIGNOFF PASS, 29 passed),
each comparing its figures with ``runs/signoff.csv``; the grade's clock
check, off-chain flops, SLVT share, floorplan and slot checks with their
self-tests; A0's clock check and off-chain flops; and B0's disturbance,
hold-buffer and equivalence checks. All passed. The commits after e002dae
change only documents, run records, ``tools/README.rst``, and the formal
proofs of mutants 29 and 98 with the line of the Makefile that includes
them, which no sign-off step reads.

The 1.2 GHz grade of release 1.1 was signed off as follows, and is now built
from commit e002dae. ``make signoff GRADE_SIGNOFF_FLAGS="--record
-j 6" SIGNOFF_FLAGS="-j 6"`` on a clean checkout of commit ac8a229 rebuilt
A0 and B0 to their released DEFs, built the grade to GDS and views, and the
whole ``signoff run signoff/cid_matcher_1200.toml --record`` in it gave
``SIGNOFF PASS`` (28 passed, figures in ``runs/signoff.csv``). The grade's
clock check (22 passed, 0 failed), off-chain flop list, SLVT share, and the
floorplan check of the slot against A0's routed DEF with the starting
utilization (30 targets met) passed on the same routed grade, with the
slot check's self-test. Its closure is recorded in ``runs/grade_1200.rst``.
The same ``make signoff`` then ran A0's whole sign-off (``SIGNOFF PASS``, 28
passed, its figures within the record, 22 of 22), A0's clock check and
off-chain flop list, and B0's whole sign-off (``SIGNOFF PASS``, 29 passed).
It stopped at B0's disturbance check, on a full disk of the build machine
(``No space left on device``). B0's disturbance, hold-buffer and equivalence
checks were then run alone on the same build (``make b0 check-disturbance
check-hold-buffers equiv-b0``) and passed, so every step of ``make signoff``
passed on that checkout, though not in one uninterrupted run. ``make ci``,
with the grade's placement, floorplan check, early sign-off run and slot
self-test, passed in a clean clone of commit d4f908c (23 passed, 0 failed,
22 minutes while two sign-off runs shared the machine).

Release 1.0
-----------

Release 1.0 was made from a clean checkout of commit cb027c4:
``make signoff SIGNOFF_FLAGS="--release -j 10"`` rebuilt A0 and B0, wrote
their views and ended without error in 79 minutes. Both release runs passed
(A0 29 checks, B0 30 checks, each comparing its figures with
``runs/signoff.csv``), as did the clock check, the off-chain flop list and
B0's disturbance, hold-buffer and equivalence checks. The tag ``v1.0`` is on
the commit that records this; the commits after cb027c4 change only the
README, ``runs/`` and ``doc/``. ``make ci`` passed in a clean clone of commit
33edf94 (17 passed, 0 failed, 22 minutes). Nothing is open: there is no
``signoff/pending`` or ``tb/pending``.

The last lines of that run:

.. code-block:: text

   SIGNOFF PASS cid_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cid_matcher_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS goals:b0_disturbed_pct is pass (expected pass): 0.017574 (at most 5)
   PASS hold_buffers build/cid_matcher_b0/6_final.def: 1044 hold buffers, 61.10 um2, 0.64% of 9558.15 um2 of standard cells (under 8%)
   PASS equiv-b0: B0's final netlist equal to A0's
   PASS equiv-b0-rtl: B0's final netlist equal to the RTL

In 1.0 the disturbance check ran the sign-off's frozen, placement and goals
checks alone and read its own goal, so that run's last line was a FAIL on
the bench goal, which it had no bench figure for. Since 1.2 it reads the goal
from B0's whole sign-off run of the same ``make signoff``.

Recorded sign-off runs
----------------------

A0 is signed off at the base targets at five length classes. A clean
checkout of commit 859ec5e was built to GDS and views (``make gds`` and the
A0 views), and a whole ``signoff run signoff/cid_matcher.toml --record`` on
it gave ``SIGNOFF PASS`` (28 passed, 52 minutes). The project's clock check
(22 passed, 0 failed) and the list of flops off the scan chains passed on
the same routed design. Its figures are in ``runs/signoff.csv``. The RTL was
frozen at commit 896fcf8 and changed once after that, at commit 057574f,
which set ``CLASSES`` to 5 and nothing else.

B0 is signed off. ``make signoff`` on a clean checkout of commit 3230dac
rebuilt A0 (the same DEF as at 859ec5e), ran the B0 ECO on it and wrote the
views of both, and a whole ``signoff run signoff/cid_matcher_b0.toml
--record`` on that build gave ``SIGNOFF PASS`` (29 passed). B0's disturbance,
hold-buffer and equivalence checks passed on the same build. The ECO added
10 buffers and resized 2 cells, 0.018% of A0's 68,284 cells, and added no
hold buffer (``runs/b0_eco.rst``).

The grade with spare cells is signed off. Its spare groups are created after
the first global placement by ``flow/spares.tcl``; a rebuild from an empty
build folder at commit c3c7e7f gave the routed DEF with MD5
fde3bed5e605e58791a5e7ff22d40299, and a whole ``signoff run
signoff/cid_matcher_1200.toml --record`` on it gave ``SIGNOFF PASS`` (29
passed, figures recorded by commit 27f2d63). Its clock check, off-chain
flops, SLVT share and floorplan check with the spares passed on the same
build (``runs/grade_spares.rst``).

A1 is signed off. ``make a1-gds`` checks the rebuilt grade against that MD5,
maps the change on the grade's spares and routes it with every other wire
held (``runs/a1_eco.rst``); a whole ``signoff run
signoff/cid_matcher_1200_a1.toml --record`` on the layout mapped at commit
6307b45 gave ``SIGNOFF PASS`` (29 passed, figures recorded by commit
f8b3ce7), and ``make a1-checks`` passed on the same build but for the slot
check of the abstract, which needs the views that ``make signoff`` builds
first. The specification of ``STORE_PEAK`` and the revisions is in
``doc/interface.rst`` and ``doc/integration.rst``, the bench patch and its
runs in ``eco/a1/`` and ``runs/a1_bench.rst``.

Figures by stepping
-------------------

A0 and B0 against the base and B0 targets. Figures are at SS, 0.63 V,
100 C with 5% OCV (hold also at FF) unless stated, and come from the
recorded runs above unless the last column names another. Figures that rest on the SRAM's typical-only timing view are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 24 30 20

   * - Target
     - Specification
     - Result
     - Commit and run
   * - Core clock ``clk``, setup
     - 889 ps at SS, 27 ps uncertainty
     - +48.9 ps at SS, +170.3 ps at TT, +236.4 ps at FF
     - 859ec5e, recorded sign-off run
   * - Hold, both clocks
     - 5 ps uncertainty, SS and FF
     - +9.5 ps at FF, +24.5 ps at SS
     - 859ec5e, recorded sign-off run
   * - Fabric clock ``hclk`` and scan shift
     - 4.0 ns, and 10 ns in ``scan_shift``
     - Met in both modes (scan shift setup +602.9 ps at SS)
     - 859ec5e, recorded sign-off run
   * - Port budgets and port register skew
     - Header 400 ps, result 445 ps, learn 355 ps, AHB 2.0 ns
     - Met, port register skew 14.2 ps
     - 859ec5e, recorded sign-off run
   * - Transition, capacitance, fanout
     - 120 ps on data nets
     - Met (electrical check passes)
     - 859ec5e, recorded sign-off run
   * - Throughput
     - 450 Mpps at five classes with learn under 5% of bank cycles
     - 545.6 Mpps, learn 1.93% of bank cycles (``+test=workload``)
     - 859ec5e, recorded sign-off run
   * - Latency
     - At most 11 cycles without conflict
     - 10 cycles, 11 for a header whose classes 0 and 4 share a bank; an
       assertion holds every conflict-free header to 11
     - 859ec5e, recorded sign-off run
   * - Size
     - About 50,000 cells after scan insertion
     - 50,899 cells synthesized with scan flops, 68,284 routed with clock
       tree, repair and port buffers, at ``CLASSES`` = 5
     - 859ec5e, recorded sign-off run
   * - SLVT share
     - At most 28% of cells
     - 4.3% synthesized, 8.7% routed
     - 057574f, synthesis report and routed DEF
   * - Outline
     - 50% starting utilization, aspect 5:1, die at most 38,000 um2
     - Core and die 86.400 x 432.000 um (37,325 um2), 56.1% used after
       routing
     - 859ec5e, recorded sign-off run
   * - Routing layers
     - Signals M1 to M7, power on M8 and M9
     - Signals on M2 to M7, supply pins on M8 and M9 straps
     - 859ec5e, recorded sign-off run
   * - Static IR drop
     - 3% per rail, 5 mW per SRAM
     - 0.91% (6.4 mV), an estimate on the SRAM's typical view
     - 859ec5e, recorded sign-off run
   * - Power
     - Reported
     - 84.6 mW, of which the SRAMs 66.2 mW
     - 859ec5e, recorded sign-off run
   * - DRC, LVS, routing
     - Clean
     - 0 DRC and 0 router violations, LVS passes
     - 859ec5e, recorded sign-off run
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 99.5% lines, 99.0% branches, 90% and 85% of mutants
     - 859ec5e, recorded sign-off run
   * - SRAM clock advance (own check)
     - At least 15 ps at FF, at most 75 ps at SS
     - 18.5 to 28.4 ps at FF, 43.4 to 64.6 ps at SS
     - 859ec5e, ``make check-clocks``
   * - Usable capacity
     - Stated from the model
     - Model median 2,215 entries at the first failed insert (lowest
       1,978), bench 2,307
     - 249a2fd, ``make model``; 859ec5e, ``+test=fill``
   * - B0: setup at SS
     - 889 ps, 27 ps uncertainty
     - +48.9 ps at SS, +235.9 ps at FF
     - 3230dac, recorded B0 sign-off run
   * - B0: hold
     - 10 ps uncertainty, SS and FF
     - +4.5 ps at FF, +19.5 ps at SS
     - 3230dac, recorded B0 sign-off run
   * - B0: transition
     - 90 ps on data nets
     - 84.7 ps at worst (A0: 89.6 ps)
     - 3230dac, recorded B0 sign-off run
   * - B0: disturbance
     - At most 5% of A0's instances added, resized or moved
     - 10 added, 2 resized, 0 moved, 0.018% of 68,284
     - 3230dac, recorded B0 sign-off run (goal ``b0_disturbed_pct``)
   * - B0: hold buffers
     - Under 8% of standard-cell area
     - 61.1 um2, 0.64% of 9,558 um2, all from A0's flow
     - 3230dac, ``make check-hold-buffers``
   * - B0: equivalence
     - Proved equal to the frozen RTL
     - Equal to A0's netlist register by register and to the RTL from the
       resets, no undecided point; the sign-off's equiv and rtl checks pass
     - 3230dac, ``make equiv-b0`` and recorded B0 sign-off run

The 1.2 GHz grade with spare cells, which replaces the grade of release 1.1
for tape-out, against the targets of its own limits. Its figures come from
the recorded sign-off run on the rebuild at commit c3c7e7f (routed DEF MD5
fde3bed5e605e58791a5e7ff22d40299, figures recorded by commit 27f2d63) unless
the last column names another source. The grade of release 1.1 is built from
commit e002dae; its figures are in ``runs/grade_1200.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 24 30 20

   * - Target
     - Specification
     - Result
     - Commit and run
   * - Core clock ``clk``, setup
     - 833 ps at SS, 27 ps uncertainty
     - +34.4 ps at SS, +138.5 ps at TT, +187.0 ps at FF
     - c3c7e7f, recorded sign-off run
   * - Hold, every clock and mode
     - 10 ps uncertainty, SS and FF
     - +8.3 ps at FF, +25.1 ps at SS
     - c3c7e7f, recorded sign-off run
   * - Fabric clock and scan shift
     - 4.0 ns, and 10 ns in ``scan_shift``
     - Met in both modes (scan shift setup +567.8 ps at SS)
     - c3c7e7f, recorded sign-off run
   * - Port budgets and port register skew
     - Unchanged in ps: header 400, result 445, learn 355, AHB 2.0 ns
     - Met, port register skew 40.7 ps at SS (at most 41.7)
     - c3c7e7f, recorded sign-off run
   * - Transition, capacitance, fanout
     - 90 ps on data nets
     - 69.2 ps at worst
     - c3c7e7f, recorded sign-off run
   * - Throughput
     - Bench rate times 1,200 / 1,125 at least 562.5 Mpps
     - 581.97 Mpps (545.6 Mpps at the bench's 1,125 MHz constant)
     - c3c7e7f, recorded sign-off run (goal ``mpps_at_1200``)
   * - Same slot
     - A0's outline, SRAM places and orientations, every pin's place, layer
       and order
     - Frozen ports, pins, pin order and outline pass against A0's routed
       DEF; the floorplan check finds 0 of 604 pins and 0 of 8 SRAMs changed
     - c3c7e7f, recorded sign-off run and ``make grade-check-floorplan``
   * - Spare cells
     - About 1% of the cell area on a pitch of about 25 um, twice as dense
       near the AHB slave and the register block, at least ten ``clk``
       flops within 25 um of ``used``
     - 49 groups, 1,082 cells, 129.3 um2 (1.3%); 10 spare ``clk`` flops
       within 25 um of the ``used`` register's centre, 19 by the nearest
       ``used`` flop
     - 0eeb5cd, ``make grade-check-floorplan``
   * - Starting utilization
     - At most 52% with the spares
     - 50.6% (18,754 + 129.3 um2 of 37,325 um2)
     - 0eeb5cd, ``make grade-check-floorplan``
   * - Size
     - About 50,000 cells after scan insertion
     - 52,037 synthesized, 75,825 routed
     - c3c7e7f, recorded sign-off run and ``make grade-check-vt-routed``
   * - SLVT share
     - At most 28% of cells
     - 5.7% synthesized, 10.7% routed
     - c3c7e7f, ``make grade-check-vt-routed``
   * - Routing layers, DRC, LVS
     - Signals M1 to M7, power on M8 and M9, clean
     - Signals on M2 to M7, 0 DRC and 0 router violations, LVS passes
     - c3c7e7f, recorded sign-off run
   * - Static IR drop
     - 3% per rail, 5.4 mW per SRAM
     - 0.97% (6.8 mV), an estimate on the SRAM's typical view
     - c3c7e7f, recorded sign-off run
   * - Power
     - Reported
     - 90.7 mW
     - c3c7e7f, recorded sign-off run
   * - SRAM clock advance (own check)
     - At least 15 ps at FF, at most 75 ps at SS
     - 20.7 to 26.1 ps at FF, 52.9 to 60.7 ps at SS
     - c3c7e7f, ``make grade-check-clocks``
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 99.5% lines, 99.0% branches, 93.3% and 90% of mutants (survivors as
       for release 1.1)
     - c3c7e7f, recorded sign-off run

A1, the grade's metal revision, against the grade's locked limits and its
own goals, from the recorded sign-off run of the layout mapped at commit
6307b45 (routed DEF MD5 35459ad9044ef2c6ebc3be521bb65317, figures recorded
by commit f8b3ce7) unless the last column names another source. Its run
record is ``runs/a1_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 24 30 20

   * - Target
     - Specification
     - Result
     - Commit and run
   * - Metal and vias only
     - No cell added, removed, moved or resized; base layers, clock tree,
       ports, pins, pin order, outline, M8, M9 and their vias kept
     - 0 cells added, removed, moved or resized; ``frozen`` 10 of 10
     - 6307b45, recorded sign-off run
   * - Nets rerouted
     - At most 410, from the change's mapping
     - 316
     - 6307b45, recorded sign-off run (goal ``nets_rerouted``)
   * - Core clock ``clk``, setup
     - 833 ps at SS, 27 ps uncertainty
     - +34.6 ps at SS, +136.7 ps at TT, +184.8 ps at FF
     - 6307b45, recorded sign-off run
   * - Hold, every clock and mode
     - 10 ps uncertainty, SS and FF
     - +5.3 ps at FF, +25.1 ps at SS
     - 6307b45, recorded sign-off run
   * - Transition
     - 90 ps on data nets
     - 89.8 ps at worst, on a spare of the high-water mark
     - 6307b45, recorded sign-off run
   * - Function
     - ``STORE_PEAK`` at 0x058 and ``ID`` 0x4349_4402
     - The sign-off's ``equiv`` against the patched synthesis and ``rtl``
       against the patched RTL pass; equal to the grade's netlist wherever
       the function is unchanged; the patched bench passes 16 of 16 runs,
       ``+test=store_peak`` among them
     - 6307b45, recorded sign-off run and ``make a1-checks``
       (``equiv-a1-base``)
   * - Throughput
     - At least 562.5 Mpps at 1.2 GHz
     - 581.97 Mpps
     - 6307b45, recorded sign-off run
   * - Spares used
     - Reported
     - 182 of 1,082 in 21 groups: 127 logic cells, 49 buffers and inverters,
       6 flops
     - 6307b45, ``runs/a1_eco.rst``
   * - Own checks
     - Scan shift, four-state reset, clocks, off-chain flops, SLVT, slot
     - 24 chains shifted, reset simulation of RTL, synthesis and routed
       netlist, 22 clock targets, 4 of 9,304 flops off the chains (allowed),
       SLVT 10.7%, floorplan and slot against A0 pass
     - 6307b45, ``make a1-checks``

Equivalence is shown three ways, each with its own reach. The sign-off's
``equiv`` check proves the final netlist equal to the synthesized one,
register by register, with no point left open. Its ``rtl`` check compares the
final netlist with the RTL register by register, and proves all but 65 of
28,828 compare points (the learn engine's bank selects among them), which rest
on 20,000 random cycles. The project's ``make equiv`` (in CI) proves the
placed netlist equal to the RTL over every state reachable from the resets,
with the RTL's unknown values taken as free; it says nothing of states that
no reset reaches. All three hold ``scan_en`` and ``test_mode`` at 0.

Continuous integration
----------------------

On a clean worktree of commit 38b830b, ``.ci/run`` passed in 10 minutes 10
seconds at four threads (24 passed, 0 failed), well under the 20-minute aim.
The sign-off command's function checks took 310 s, the mutants 308 s of them,
the early sign-off run 158 s and the equivalence self-test 83 s, while the
grade's steps ran beside them in 187 s. No lock lay beside that worktree, so
its lock check compared nothing (N/A). On a clean clone of commit 3591c3b, after the
release, ``.ci/run`` passed again in 11 minutes 13 seconds (24 passed, 0
failed), on a clean clone of commit c920250, which adds the check of the
views, in 10 minutes 26 seconds, and on a clean clone of commit 65f3b60, with
the folded helpers, in 10 minutes 2 seconds (24 passed, 0 failed each).

With B0 of the grade's steps added to the chain that runs beside A0's (its
bench copy, synthesis and placement, floorplan check, early sign-off run and
the proof of its placed netlist against its patched RTL), ``.ci/run`` passed
on a clean clone of commit 6ffe47e in 13 minutes 28 seconds at four threads
(29 passed, 0 failed). The function checks took 361 s and A0's early run
184 s; of the chain beside them the grade's early run took 182 s and B0 of
the grade's 159 s. On a clean clone of commit 5b992b1, which records release
1.3, it passed again in 15 minutes 0 seconds (29 passed, 0 failed), while
nothing else ran.

.. _grade_1200: grade_1200.rst
.. _grade_spares: grade_spares.rst
.. _a1_eco: a1_eco.rst
.. _grade_b0: grade_b0.rst
.. _derivative_8k: derivative_8k.rst
.. _sram_checks: sram_checks.rst
