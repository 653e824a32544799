Testbench and model at five classes
===================================

The RTL moved from four to five length classes at commit 057574f. The
testbench, the unit benches and the reference model were then brought to five
classes, and the figures below come from commit ce38598 (testbench) and
249a2fd (model) unless a row names another.

What ran
--------

.. code-block:: text

   BUILD_DIR=<folder> sh tests/unit/run.sh          hash, store, learn, control at 3, 4, 5 classes
   BUILD_DIR=<folder> sh tests/unit/run_smoke.sh    top-level smoke bench at 3, 4, 5 classes
   BUILD_DIR=<folder> tests/run_bench.sh            the twelve runs of design.json
   BUILD_DIR=<folder> tests/bench_selftest.sh       the bench's own limits, tightened
   python3 model/run_model.py --output model/results.rst
   signoff run signoff/cid_matcher.toml --only lock,design,bench,coverage,mutants -j 4

Every unit bench passed at each class count (15 builds), all twelve testbench
runs passed in Verilator, the model run ended ``model PASS``, and the sign-off
groups ended ``SIGNOFF PARTIAL`` with all five groups passing.

Cause and fix
-------------

The bench held ``CLASSES`` = 4 with masks of ``16'h000F`` and four lengths in
every configuration, and it required 0.5 headers per cycle of every run. At
five classes the buckets of class 4 lie in the banks of class 0, so no flow
can pass 0.5 headers per cycle and the workload falls under 562 Mpps, which
the specification accepts. The bench now sets every configuration and mask
from ``CLASSES`` and requires 562.5 Mpps at three or four classes and
450 Mpps at five, in the workload run and in the one-flow bursts, so that the
locked goal on ``bench_mpps`` is not the only check of the rate.

Moving the bench showed three things that the four-class runs had hidden. The
latency check ran after the result had been taken in the same cycle, so a
result at 12 cycles passed against the limit of 11. It is now an assertion on
the result and on every header still waiting. A lone five-class header whose
classes 0 and 4 share a bank takes 11 cycles, the whole bound, and its lost
cycle counts in ``CONFLICT_COUNT``. The interface now states both.

The router model of the plan held three headers in the router and gave
0.658 headers per cycle at five classes. The RTL counts its three credits from
the input register through both hash stages, and its learn engine takes 19
cycles for an operation with a bank write, not 8. A model of the pipeline as
built gives 0.486 headers per cycle against the bench's 0.485.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Four classes, before
     - Five classes, after
   * - Workload rate (``bench_mpps``)
     - 667.4 Mpps, learn 0.9% of bank cycles (facfc50)
     - 545.6 Mpps, learn back to back at 1.93%
   * - Rate the bench requires
     - 0.5 headers per cycle
     - 450 Mpps (562.5 at three or four classes)
   * - One-flow bursts
     - 0.599 headers per cycle, 674 Mpps (fbf8694)
     - 562.5 Mpps, and 506.2 Mpps beside inserts into its shared banks
   * - Insert into banks a burst keeps busy
     - 18 cycles (fbf8694)
     - 18 cycles, into the two shared banks
   * - First ``FULL`` in the fill run
     - 2,375 entries, one class of 12 bytes (fbf8694)
     - 2,307 entries, five classes, at least 1,978 required
   * - Longest latency without conflict
     - 10 cycles (9354b36), a result at 12 would have passed
     - 10 cycles, 11 with classes 0 and 4 in one bank
   * - Model, random flows with learn
     - 0.892 headers per cycle (three headers in the router)
     - 0.486 as built, 0.480 for the worst single flow
   * - Model capacity, median and lowest
     - 2,214 and 1,972 (4, 8, 14, 20 bytes)
     - 2,215 and 1,978 (4, 8, 12, 16, 20 bytes)
   * - Line and branch coverage
     - 99.5% and 99.0% (9354b36)
     - 99.5% and 99.0%
   * - Mutants caught, all and control
     - 93% and 90% (9354b36)
     - 27 of 30 (90%) and 17 of 20 (85%)

The failing threshold
---------------------

``tests/bench_selftest.sh`` runs the bench with its limits tightened and
passes only when each run fails on the expected line. ``+min_mpps`` and
``+max_latency`` can only raise the rate or lower the latency limit.

.. code-block:: text

   pass the bench fails with +test=workload +min_mpps=562.5: ERROR at cycle 10607: sustained rate 545.6 Mpps, below 562.5
   pass the bench fails with +test=conflict +min_mpps=600: ERROR at cycle 4431: one-flow bursts reach 562.5 Mpps, below 600.0
   pass the bench fails with +test=lookup +max_latency=10: [1506000] %Error: cid_matcher_tb.sv:912: Assertion failed in
        cid_matcher_tb.unnamedblk26.unnamedblk27.latency_pending: header with tag 0000 and no conflict without a result 10 cycles after its accept

Three checks were seen to fail once each on a copy of the bench, which was
then discarded: the fill floor raised to 2,400 (``first FULL at 2307
entries, below 2400``), workload learn requests offered on 1% of cycles
(``learn traffic took 0.26% of bank cycles, too little to load the banks``),
and the count of headers that share a bank left out of the expected
``CONFLICT_COUNT`` (``CONFLICT_COUNT is 113 with no contention between
headers, expected 113 to 0``).

Mutants
-------

The first sign-off run, started at commit 03c6285, left seven survivors. A test that
stores one key as class 0 and class 4 entries in one bucket pair, on every
bank, now catches the length compare of a bank (survivor 31), and each class
is probed alone in ``lookup``. Six remained at commit ce38598. Three of them
are now caught by better tests (commits 1da2bc6 and bd86d9b), and the other
three change no output, by the reading of the RTL given below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run caught it
     - Now
   * - 7, ``settle_count`` reset to 1
     - The interface gave the settle after a fabric reset only as about seven
       cycles, so the bench did not count it
     - The interface states it exactly, and ``fabric_reset`` checks the wait
       states of core-domain transfers on edges 1 and 3 to 8 after a release.
       Caught: ``9 wait states with the address phase on edge 1 after the
       fabric reset, expected 10``
   * - 28, a wants bit of router slot 2
     - Slot 2 held a header in 7 cycles over all twelve runs, never with a
       class 3 probe pending, since the three credits also cover the hash
       stages
     - ``conflict`` sends 32 router waves, in which a learn read holds the
       first of three headers long enough for the third to park in slot 2.
       Caught: ``router wave with banks 0 and 4 turned by 3: 1 headers
       without a result after 200 cycles``
   * - 29, bit 2 of the free store index
     - It changes the index only when the store is full
     - Equivalent
   * - 98, the ``MATCH`` state of the learn engine
     - ``match`` is loaded in every other state instead
     - Equivalent
   * - 105, ``transfer`` in the read data path
     - It changes ``ahb_hrdata`` only outside a read data phase, which the
       interface left undefined
     - The interface states that ``ahb_hrdata`` holds the last OKAY read,
       and the bench checks it on every ``hclk`` edge. Caught at start-up in
       each run tried:
       ``ahb_hrdata is 43494401 outside a read data phase, the last OKAY read
       gave 00000000``
   * - 109, clear write held in bank 5
     - It reads the idle SRAM every cycle
     - Equivalent

A copy of the conflict run that looked inside the router counted slot 2
holding a header in 104 cycles, with a pending probe of every class in every
bank (6 cycles for each bank of classes 0 to 3, 14 for class 4). The three
caught mutants were first applied by hand to copies of the RTL and failed as
quoted above, and the sign-off run then caught them from the same draw.

Mutant 29 forces bit 2, and with it bit 3, of the lowest free entry as seen
from entries 12 to 15 of the overflow store. Entries 12, 13 and 14 have that
bit set already and entry 15 gives 15, so ``empty_index`` changes only when
no entry is free, from 0 to 12. ``free_index`` is registered beside
``free_found`` from the same ``lookup_stage_free``, and the learn engine
loads both together on ``lookup_done``. It reads ``store_free_index`` only
in the branch taken when ``store_free`` is set, so the changed index is never
used.

Mutant 98 loads ``match`` from ``entry_match`` in every state except
``MATCH``. ``match`` feeds only the decision logic, whose results are
registered, and whose state change is taken, in ``DECIDE`` alone. There the
mutant holds the value loaded on the edge from ``WAIT_READ`` into ``MATCH``.
That edge is taken only when ``reads_seen`` is 2, so both bank reads are in
``data_a`` and ``data_b`` already, and no third read follows because
``HASH_SHORT`` and ``READ_B`` request exactly two. ``fingerprint`` is loaded
in ``HASH_KEY`` and ``request_length`` in ``IDLE``. ``entry_match`` is
therefore the same in the last ``WAIT_READ`` cycle and in ``MATCH``, and
``DECIDE`` sees the same ``match``.

Mutant 109 holds ``access_valid`` of bank 5 high after reset. Its write
enable (``request_write || clear_write``) is unchanged, so every added access
is a read and the array keeps its contents. Only ``read_data`` differs, and
only in cycles without an access of their own. It is loaded into
``learn_read_data`` only when ``compare_learn_read`` is set, which follows a
learn read, and into ``result_hit`` and ``result_handle`` in every cycle. The
resolver reads the last two only under ``arrived_valid``, which follows
``access_probe`` and is unchanged.

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Before (ce38598)
     - After (bd86d9b)
   * - All modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - Control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - Line and branch coverage
     - 99.5% and 99.0%
     - 99.5% and 99.0%

.. code-block:: text

   signoff run signoff/cid_matcher.toml --only design,bench,coverage,mutants -j 4    (bd86d9b)
   PASS  mutants      2 of 2 items passed, 669 s
   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

What failed or went unchecked
-----------------------------

The top-level bench runs at five classes only, because it must not override
the RTL's parameter. Three and four classes are run by the unit and smoke
benches, and the 562.5 Mpps requirement at those counts is covered only by
the model and by the self-test of the threshold. No gate-level run was made
for this change. The write offset of the learn engine in the model is an
estimate from its state sequence. The lone header with a shared bank meets
the latency bound with no cycle to spare.

The equivalence of mutants 29, 98 and 109 rests on the reading above, not on
a proof, and the sign-off's own proof did not settle them. The proofs since
tried with the equivalence checker, and the bench that now catches mutant 109,
are recorded in "Proofs of mutants 29, 98 and 109". The bench checks
the wait states of a core-domain transfer only with the bus master of the
bench, which always idles for a cycle or more between transfers, and in one
pair of back-to-back reads. A check of that pair was seen to fail on a copy
of the RTL whose request does not wait for the previous acknowledge
(``back-to-back reads of CLASS 0 and 1 after 4 and 4 wait states, expected 4
and 5``). No gate-level run was made for the new tests.
