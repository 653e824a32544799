Mutant 27 and the resolver bench
================================

Each resolver entry collects the bank and overflow store results of one header
and is complete when no class is pending on either side and the store search
has returned. The sign-off run of the 1.2 GHz grade, with the bench at a core
period of 0.833 ns, left this survivor:

.. code-block:: text

   survivor 27 (all): rtl/cidm_resolver.sv:184: u_resolver.g_entry[7].pending_a_q[3] stuck at 0 in
       'pending_a_q & ~arrive_a[e]', in the logic of u_resolver.g_entry[7].pending_a_q (Yosys's $and, pin A, bit 3 of 5)

With the mutant, entry 7 drops its class 3 bucket A pending bit at the first
result that it takes after allocation, which is the store search. The entry
then completes as soon as every other result has arrived. A header in entry 7
reports the wrong result only when three things meet: its class 3 bucket A
probe is held at its bank for at least a cycle after the header's other
probes, that probe finds the entry that the result should report, and the
entry is at the head of the table before the held result arrives.

``tests/cases/mutant_27.patch`` applies the change to a copy of the RTL. It
adds a mask ``PENDING_A_KEEP`` to the entry generate block, which clears bit 3
for entry 7 only, and ANDs it into the left operand of the clearing
expression.

Why the grade's run missed it
-----------------------------

The 12 runs of the top-level testbench were built in Verilator from the
released RTL and from the patched copy, with random register start values,
and run with ``+period_ns=0.889`` and ``+period_ns=0.833``. Every run on the
released RTL passed at both periods, and on the mutant every run passed
except one:

.. list-table::
   :header-rows: 1

   * - Run
     - 0.889 ns
     - 0.833 ns
   * - ``+test=random +seed=1``
     - FAIL, 1,795 headers, 300 learn responses
     - PASS, 1,750 headers, 292 learn responses
   * - The other 11 runs
     - PASS
     - PASS

.. code-block:: text

   random: seed 1, lengths 12760522, enables 01011
   ERROR at cycle 3962: result 0000000487 (hit 0 length 0 handle 00000 tag 0487), expected one of 948c050487
   BENCH FAIL: 1 errors in test random

The seed enables classes 0, 1 and 3 with lengths of 10, 14 and 5 bytes, and
the header with tag 0x0487 should hit its class 3 entry (length 5, handle
0x08c05). A trace of the same run shows it in entry 7. In the cycle in which
its probes reached the arbiters, a learn read held bank 0, the bank of its
class 3 bucket A, so that probe was granted one cycle later. Entry 6 left the
table in the cycle in which the other results of the header arrived, and
entry 7 was released as a miss in the next cycle, together with the held
result.

At 0.833 ns the same seed draws the same configuration, but the traffic after
it differs. Verilator gives ``$urandom`` one sequence for all processes, and
this run draws its traffic in a process paced by ``clk`` and its register
accesses in one paced by ``hclk``, so another core period interleaves the
draws differently. A two-process trial in Verilator confirmed that a change
in the pacing of one process changes the values that the other draws. The
0.833 ns traffic met no such case in entry 7. The catch at 0.889 ns was
therefore one chance meeting in about 1,800 headers, and none of the 12 runs
aims at it.

The new test
------------

The plain case is a conflict with an older header, and a first version of
the bench tried it. Header 6 probed classes 0 and 4, so that its
class 4 probes waited one cycle behind class 0, and header 7, taken in the
next cycle, probed classes 1 to 3 with offsets chosen to place its class 3
bucket A in the bank of that class 4 probe. ``CONFLICT_COUNT`` rose by 2 as
expected, and the class 3 result of header 7 arrived last, but the mutant
passed. The held probe of header 6 completes header 6 in the same cycle in
which the held result of header 7 arrives, and results leave in order, so
entry 7 reaches the head only after its class 3 hit has been written. Every
older header that holds the probe has the same timing. A learn access has no
result to wait for, so only a learn access can hold the probe while entry 7
is at the head.

``tests/unit/cid_matcher_resolver_tb.sv`` drives the top at its ports with
the SRAM model and the clock gate model of the other unit benches. It enables
five classes of 4, 8, 12, 16 and 20 bytes. For each of the four bank offsets
it draws a window whose class 3 key lies in bucket A of bank (offset + 3) mod
4, inserts that key (handle 0x3000\ *n*) and its class 1 key (0x1000\ *n*),
and looks both up. It then inserts the class 3 key again with its own
handle, which reads bucket A, reads bucket B and writes the row back without
a change (``UPDATED``), and transfers a header of the same window for classes
0 to 3 a lead of 0 to 5 cycles after the learn transfer. Each lead is run
eight times in a row, so that the header meets every resolver entry. Every
result is checked against a reference built from the lookup rule in
"Connection-ID matcher interface", and so is every learn response.
``CONFLICT_COUNT`` is read around each lead, and the bench fails when no lead
gave a conflict at an offset. At the end ``HIT_COUNT`` and ``MISS_COUNT`` are
checked against the results. The windows come from a fixed xorshift
generator, so every simulator draws the same ones.

On the released RTL, leads 1 and 2 each give 8 conflict cycles at every
offset (the bucket A read, then the bucket B read), and the other leads give
none. With the mutant, lead 1 with the header in entry 7 reports the class 1
entry instead of the class 3 entry, once at each offset.

``make test-mutant-27`` (``tests/mutants/mutant_27.mk``) copies the RTL,
applies the patch, runs the bench in the simulator on the released RTL and
on the copy, and passes when the first ends in ``BENCH PASS`` and the second
fails on the dropped class 3 result and on no other check.

Results
-------

``make test-mutant-27`` at commit fc170d9, in 1.5 s:

.. code-block:: text

   BENCH PASS
   BENCH FAIL result 15 (tag 010f): hit 1, length 8, handle 0x10000, expected hit 1, length 16, handle 0x30000
   BENCH FAIL result 71 (tag 0147): hit 1, length 8, handle 0x10001, expected hit 1, length 16, handle 0x30001
   BENCH FAIL result 119 (tag 0177): hit 1, length 8, handle 0x10002, expected hit 1, length 16, handle 0x30002
   BENCH FAIL result 175 (tag 01af): hit 1, length 8, handle 0x10003, expected hit 1, length 16, handle 0x30003
   BENCH FAIL 4 errors, 212 results
   PASS cid_matcher_resolver_tb on the released RTL
   PASS cid_matcher_resolver_tb catches mutant 27

The bench was also built in Verilator (``--x-initial unique``) and run at
both periods and with three seeds. Its first Verilator run failed on two
results before the reset, from a random start value of ``res_valid``, and
the bench now checks results only from the release of ``rst_n`` (commit
ce5f10d).

.. list-table::
   :header-rows: 1

   * - Run
     - Released RTL
     - Mutant 27
   * - Simulator, 0.889 ns and 0.833 ns
     - PASS, 212 results
     - FAIL, 4 results
   * - Verilator, 0.889 ns and 0.833 ns, seeds 1 to 3
     - PASS, 212 results
     - FAIL, 4 results
   * - Top-level testbench, 12 runs at 0.889 ns
     - PASS
     - FAIL in ``random`` seed 1
   * - Top-level testbench, 12 runs at 0.833 ns
     - PASS
     - PASS

The target was seen to fail on a weakened copy of the bench with lead 0 only
and without the conflict check, which passes on both designs:

.. code-block:: text

   PASS cid_matcher_resolver_tb on the released RTL
   FAIL cid_matcher_resolver_tb took mutant 27, see build/checks/mutant_27/mutant/run.log

With lead 0 only and the conflict check kept, the bench fails on the released
RTL with ``BENCH FAIL no learn access met a probe of bank 0``.

The patch and the bench are in commit 9b14776, the target in 12a0b89 and its
include in the Makefile in fc170d9.

What failed or went unchecked
-----------------------------

The older-header case of the first version does not catch the mutant, for the
reason given above, and was replaced. The bench is not in
``tests/unit/run.sh`` and not among the runs of ``design.json``, and the
sign-off's mutants check runs only the top-level testbench, so mutant 27 will
still survive there at 0.833 ns. No sign-off run was made. The patch is an RTL
form of the netlist mutation and its equality with the sign-off's mutated
netlist was not proved. The top-level testbench was run on the patched RTL in
a Verilator build made for this record, not on the grade's mutation binary. The lead at which
a learn access meets the probe comes from the sweep, because the
specification gives no timing for learn accesses at the banks, and a change
in the learn engine's pipeline beyond five cycles would show as the bench's
conflict failure. The bench runs at five classes only.
