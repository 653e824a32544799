A1 bench on the patched RTL
===========================

A1, the metal revision of the 1.2 GHz grade, adds ``STORE_PEAK`` at 0x058 and
reads 0x4349_4402 in ``ID``. Its RTL change is ``eco/a1/rtl.patch`` and its
bench change ``eco/a1/tb.patch``, and ``make a1-bench`` applies both to copies
of ``rtl/`` and ``tb/`` in ``build/a1_bench/source``. The patched bench expects
the new ``ID``, reads ``STORE_PEAK`` in the register checks of every run, and
adds the run ``+test=store_peak``. The released RTL and the locked bench are
unchanged.

The runs of ``make a1-bench`` and ``make a1-bench-selftest`` are on commit
49b633d. The model run and the locked bench run are on commit 2dd31e0, which
changes only the README against 49b633d.

What ran
--------

.. code-block:: text

   make a1-bench                 the 12 runs of design.json and +test=store_peak (seeds 1 and 2),
                                 patched RTL and bench in Verilator, at 0.833 ns and 0.889 ns
   make a1-bench-selftest        +test=store_peak at 0.833 ns on the released RTL and on three changes of the peak
   python3 model/run_model.py --output build/a1_bench/model/results.rst
   BUILD_DIR=build/a1_bench/released tests/run_bench.sh     locked bench on the released RTL

``make a1-bench`` ended ``PASS a1-bench`` with all 14 runs passing at both
periods. The self-test passed, so the bench failed on every bad input. The
model run ended ``model PASS`` with the router and capacity figures of the
base unchanged. The locked bench passed all 12 runs on the released RTL with
the bench script's new options left at their defaults.

.. list-table:: Patched bench, commit 49b633d
   :header-rows: 1

   * - Run
     - 0.833 ns
     - 0.889 ns
   * - ``+test=lookup`` to ``+test=random +seed=2`` (11 runs)
     - PASS
     - PASS
   * - ``+test=workload``
     - PASS, 0.485 headers per cycle (545.6 Mpps at the bench's 1,125 MHz
       constant, 582.0 Mpps at 1.2 GHz), learn 1.93% of bank cycles
     - PASS, the same figures
   * - ``+test=store_peak``
     - PASS, 56 reads of ``STORE_PEAK`` in traffic, highest 16
     - PASS, 60 reads, highest 16
   * - ``+test=store_peak +seed=2``
     - PASS, 56 reads, highest 16
     - PASS, 60 reads, highest 16

At both periods every other figure equals that of the locked bench on the
released RTL at 0.889 ns: one-flow bursts at 562.5 Mpps (506.2 Mpps
beside back-to-back inserts), the first FULL at 2,307 entries, and at most 11
cycles for a header without conflict.

Self-test
---------

Each case builds the patched bench on its own copy of the RTL and must fail
on the lines given:

.. code-block:: text

   pass the A1 bench fails on released_rtl: ERROR at cycle 487: ID reads 43494401, expected 43494402 with revision 2
   pass the A1 bench fails on released_rtl: ERROR at cycle 540: read of 058 answered ERROR
   pass the A1 bench fails on peak_kept_by_count_clear: ERROR at cycle 3710: after COUNT_CLEAR: STORE_PEAK reads 16, expected 4
   pass the A1 bench fails on peak_zeroed_by_table_clear: ERROR at cycle 4564: after TABLE_CLEAR: STORE_PEAK reads 3, expected 7
   pass the A1 bench fails on peak_kept_by_core_reset: ERROR at cycle 13777: first STORE_PEAK read after the core reset gave 16 after 4 wait states

The three changes of A1 are in ``tests/cases/a1_peak_*.patch``. They drop the
clear by ``COUNT_CLEAR``, add one by the table clear request, and drop the
core reset.

A fault of the first version
----------------------------

The first version of ``+test=store_peak`` wrote ``COUNT_CLEAR`` during header
traffic and then compared every register. It failed on the counters, not on
``STORE_PEAK``:

.. code-block:: text

   ERROR at cycle 11806: counter at 040 reads 157, model 153 to 153
   ERROR at cycle 11839: counter at 044 reads 161, model 156 to 156

The bench zeroes its counter model when the write's transfer ends, while the
design zeroes the counters in the core cycle of the access, so results that
arrive during the wait states count in the design alone. No run of the locked
bench writes ``COUNT_CLEAR`` under traffic. The test now compares only
``STORE_PEAK`` and ``STORE_USED`` after such a clear, and writes
``COUNT_CLEAR`` once more with the block idle before it compares the
counters.

Not checked
-----------

* The rule that ``STORE_PEAK`` is never below ``STORE_USED`` in one core cycle
  is not seen at the bus, which returns one register a transfer. The bench
  checks its consequence, a read of ``STORE_USED`` followed at once by one of
  ``STORE_PEAK`` under traffic. The cycle after ``COUNT_CLEAR`` in which the
  peak reads 0 cannot be reached by a read.
* While a learn operation is open, the bench accepts any ``STORE_PEAK`` value
  between the peak before the read and the highest occupancy that the open
  operation allows. Exact values are checked only with no operation open.
* The core reset shorter than one ``hclk`` period during a ``STORE_PEAK``
  read answered ERROR in all four runs, so the OKAY outcome of that case was
  not reached.
* Only Verilator ran, at two core periods and ``hclk`` at 4 ns. No four-state
  simulation, netlist simulation, coverage or mutant run of A1 is recorded
  here, and neither is any layout or sign-off run of A1.
