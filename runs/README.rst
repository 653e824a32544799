Runs
====

Each run is a build of the flow at the given commit, or of that commit with
the change that its record describes. Slack is in ps at SS (hold at FF, the
worse corner), from the flow's own reports: estimated parasitics up to global
routing, extracted ones after detailed routing. Overflow counts the global
routing edges over their real capacity, and the DRC count is the router's
checker at the end of detailed routing. Cell area is the standard-cell area
in um2, without the 11,236 um2 of the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Cell area
   * - `classes_trial`_, 3 classes
     - 543d53e
     - Placement
     - +38.8
     - 0
     -
     -
     -
     - 7,233
   * - `classes_trial`_, 4 classes
     - 543d53e
     - Placement
     - +50.2
     - 0
     - +17.8 (ideal clocks)
     -
     -
     - 8,388
   * - `classes_trial`_, 5 classes
     - 543d53e
     - Placement
     - +67.5
     - 0
     -
     -
     -
     - 9,458
   * - `cts_sram_clock`_ A, SRAM on the net above its bank leaf
     - 083c22f
     - Clock tree
     - +3.0
     - 0
     - +10.0
     -
     -
     - 8,674
   * - `cts_sram_clock`_ B, SRAM buffer fed from the nearest branch
     - 0003b60
     - Clock tree
     - +22.8
     - 0
     - +10.0
     -
     -
     - 8,635
   * - `route_edge_pins`_, first route
     - 896fcf8
     - Detailed route, fill failed
     - +11.0 (global route)
     - 0
     - +10.2 (global route)
     - 0
     - 44
     - not recorded
   * - `route_edge_pins`_, pins clear of the straps
     - 896fcf8
     - Detailed route
     - +12.9 (global route)
     - 0
     - +9.8 (global route)
     - 0
     - 0
     - 8,617 (clock tree)
   * - `cts_sram_clock`_ C, SRAM launch registers behind two buffers
     - ea3c60c
     - GDS
     - +30.5
     - 0
     - +6.2
     - 0
     - 0
     - 8,678
   * - `signoff_first`_, whole sign-off run on the design above
     - ea3c60c
     - Sign-off, FAIL
     - +38.9
     - 0
     - +6.5
     - 0
     - 0
     - 8,555
   * - Port buffers, sign-off of structure, electrical, slack, clocks and routing
     - facfc50
     - GDS, those checks PASS
     - +27.5 (sign-off +33.7)
     - 0
     - +8.6 (sign-off +9.4)
     - 0
     - 0
     - 8,671
   * - `signoff_first`_, second whole run, recorded
     - facfc50
     - Sign-off, FAIL on a stale pending row only
     - +33.7
     - 0
     - +9.4
     - 0
     - 0
     - 8,549
   * - `signoff_first`_, third whole run
     - bacb22f
     - Sign-off, PASS
     - +33.7
     - 0
     - +9.4
     - 0
     - 0
     - 8,549
   * - `signoff_first`_, ``make signoff`` from a clean checkout
     - 29ab4b0
     - Sign-off, PASS; clock check FAIL
     - +33.7
     - 0
     - +9.4
     - 0
     - 0
     - 8,549
   * - `cts_sram_clock`_ C with LVT launch buffers (trial)
     - 838242f
     - GDS
     - +27.6
     - 0
     - +8.9
     - 0
     - 0
     - not recorded
   * - `cts_sram_clock`_ D, skew bound 20 ps, SLVT launch buffers
     - 28baded
     - GDS, slack, clocks, electrical and routing PASS
     - +8.8 (sign-off +11.3)
     - 0
     - +9.9 (sign-off +9.5)
     - 0
     - 0
     - 8,755
   * - `signoff_first`_, rebuilt after the clock tree change, recorded
     - 9354b36
     - Sign-off, PASS; clock check PASS
     - +11.3
     - 0
     - +9.5
     - 0
     - 0
     - 8,633
   * - `a0_five_classes`_, five classes, timing and layout sign-off groups
     - 057574f
     - GDS; slack, electrical, clocks, IR and routing PASS
     - +38.7 (sign-off +48.9)
     - 0
     - +10.3 (sign-off +9.5)
     - 0
     - 0
     - 9,557
   * - `a0_five_classes`_, whole sign-off run of a clean checkout, recorded
     - 859ec5e
     - Sign-off, PASS; clock check PASS
     - +48.9
     - 0
     - +9.5
     - 0
     - 0
     - 9,557
   * - `b0_eco`_, B0 ECO on the five-class A0, whole sign-off run, recorded
     - 3230dac
     - Sign-off, PASS
     - +48.9
     - 0
     - +4.5 (10 ps uncertainty)
     - 0
     - 0
     - 9,558

   * - `grade_1200`_, 1.2 GHz grade with the released settings
     - d2f2f7c
     - GDS; slack, electrical, clocks and frozen PASS
     - +17.3 (sign-off +16.3)
     - 0
     - +8.5 (sign-off +8.7, 10 ps uncertainty)
     - 0
     - 0
     - 9,848 (placement)
   * - `grade_1200`_, hold delay cells kept off the learn window D nets
     - ac8a229
     - GDS; slack and electrical PASS
     - +23.2 (sign-off +29.5)
     - 0
     - +6.7 (sign-off +6.2)
     - 0
     - 0
     - 10,161
   * - `grade_1200`_, whole sign-off run of a clean checkout, recorded
     - ac8a229
     - Sign-off, PASS; clock check, floorplan and slot checks PASS
     - +29.5
     - 0
     - +6.2 (10 ps uncertainty)
     - 0
     - 0
     - 10,161
   * - `grade_spares`_, grade with 49 spare groups
     - 7e940be, rebuilt at c3c7e7f
     - GDS; recorded sign-off PASS (27f2d63), own checks PASS
     - +27.9 (sign-off +34.4)
     - 0
     - +7.9 (sign-off +8.3, 10 ps uncertainty)
     - 0
     - 0
     - 10,270
   * - `grade_b0`_, B0 of the grade, SRAM clock gates, A1's function
     - f771d44
     - GDS; recorded sign-off OPEN, area goal (1a1338c), own checks PASS
     - +26.2 (sign-off +30.4)
     - 0
     - +8.9 (sign-off +9.0, 10 ps uncertainty)
     - 0
     - 0
     - 10,289
   * - `a1_eco`_, A1 on the grade's spares, metal and vias only
     - 6307b45
     - GDS; recorded sign-off PASS (f8b3ce7), own checks PASS
     - +27.2 (sign-off +34.6)
     - 0
     - +4.0 (sign-off +5.3, 10 ps uncertainty)
     - 0
     - 0
     - 10,270
   * - `derivative_8k`_, the 8k-entry derivative, first routed layout
     - 5ec2d71
     - GDS; recorded sign-off PASS (180b1be, again at 99c60aa with the
       outline in the locked limits and the bench of release 1.5), own
       checks PASS
     - +24.5 (sign-off +31.7)
     - 0
     - +8.2 (sign-off +7.8, 10 ps uncertainty)
     - 0 (518 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 10,377
   * - `sram_checks`_, A0, SRAM checks at 55 ps
     - 5dbb015
     - GDS; recorded sign-off PASS, own checks PASS
     - +9.5 (sign-off +23.0)
     - 0
     - +5.2 (sign-off +5.6)
     - 0 (3,600 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 9,631
   * - `sram_checks`_, B0 on that A0
     - 5dbb015
     - GDS; recorded sign-off PASS, own checks PASS
     - +22.8 (sign-off +22.8)
     - 0
     - +2.3 (sign-off +2.3, 10 ps uncertainty)
     - n/a (ECO routing)
     - 0
     - 9,633
   * - `sram_checks`_, grade with spares, SRAM checks at 55 ps
     - 5dbb015
     - GDS; recorded sign-off PASS, own checks PASS
     - +30.7 (sign-off +25.6)
     - 0
     - +9.5 (sign-off +8.7, 10 ps uncertainty)
     - 0 (2,294 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 10,272
   * - `sram_checks`_, A1 on that grade
     - 5dbb015
     - GDS; recorded sign-off PASS, own checks PASS at 2399a02
     - +26.7 (sign-off +26.1)
     - 0
     - +9.0 (sign-off +8.8, 10 ps uncertainty)
     - n/a (metal-only routing)
     - 0
     - 10,272
   * - `sram_checks`_, B0 of the grade, SRAM checks at 55 ps, own buffer for shared SRAM gates
     - e8d611c
     - GDS; recorded sign-off OPEN, area goal, own checks PASS
     - +18.3 (sign-off +20.2)
     - 0
     - +8.1 (sign-off +8.6, 10 ps uncertainty)
     - 0 (1,736 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 10,364
   * - `sram_checks`_, the 8k-entry derivative, SRAM checks at 55 ps
     - 5dbb015
     - GDS; recorded sign-off PASS, own checks PASS
     - +21.5 (sign-off +25.8)
     - 0
     - +9.5 (sign-off +9.2, 10 ps uncertainty)
     - 0 (1,748 gcell edges over the adjusted capacity, all with free tracks)
     - 0
     - 10,421

The sign-off rows give the sign-off command's own figures (extracted afresh,
one corner a session), and its cell area leaves out taps and fill.

Records without a layout run of their own: `placement_growth`_ (the cells
that A0's placement adds and why), `learn_window_path`_ (the learn window
paths of the four- and five-class layouts), `mutant_proofs`_ (the
equivalence proofs of mutants 29, 98 and 109) and `clear_settle`_ (the table
clear's settle count and the clear bench's check of its counts).

Releases
--------

Each release, the sign-off runs that made it, the figures of every stepping
against its targets and the runs of continuous integration are recorded in
`releases`_.

The testbench and model runs at five classes are recorded in
`bench_five_classes`_, and the bench of A1 on its patched RTL in `a1_bench`_.

.. _classes_trial: classes_trial.rst
.. _cts_sram_clock: cts_sram_clock.rst
.. _route_edge_pins: route_edge_pins.rst
.. _signoff_first: signoff_first.rst
.. _a0_five_classes: a0_five_classes.rst
.. _b0_eco: b0_eco.rst
.. _bench_five_classes: bench_five_classes.rst
.. _grade_1200: grade_1200.rst
.. _grade_spares: grade_spares.rst
.. _placement_growth: placement_growth.rst
.. _learn_window_path: learn_window_path.rst
.. _mutant_proofs: mutant_proofs.rst
.. _clear_settle: clear_settle.rst
.. _a1_bench: a1_bench.rst
.. _a1_eco: a1_eco.rst
.. _grade_b0: grade_b0.rst
.. _derivative_8k: derivative_8k.rst
.. _sram_checks: sram_checks.rst
.. _releases: releases.rst
