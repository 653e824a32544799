The table clear's settle count and the clear bench
===================================================

A ``TABLE_CLEAR`` raises ``block`` and then waits in ``cidm_clear``: first a
settle count of two cycles, then until ``header_idle`` and ``learn_idle``
are both high. Only then does it write the 256 rows and clear the overflow
store. The interface (section Registers) gives the result at the ports:
``hdr_ready`` and ``lrn_ready`` are low for 263 cycles from the first cycle
of a clear that waits for no result and no learn response.

``tests/cases/clear_settle_skipped.patch`` inverts the test of the settle
count (``countdown == '0`` in place of ``countdown != '0``). A clear that
finds the block idle then starts writing rows on its first waiting cycle,
two cycles early, and ready comes back two cycles early.

Why no test saw it
------------------

The clear bench (``tests/unit/cid_matcher_clear_cycles_tb.sv``) measured the
clear's counts at the ports and printed them, but it compared none of them
with the interface. It was also not a step of ``make ci``. The top-level
testbench takes any stretch of 256 or more cycles with both readies low
after a ``TABLE_CLEAR`` as the clear. After a core reset it takes ready
between 256 and 400 cycles after the release, and the fault does not change
the clear after a reset. So 261 cycles passes there as 263 does.

What else the fault changes
---------------------------

Nothing else was found, by reading and by one sweep. ``cidm_clear``,
``cidm_input`` and ``cidm_learn`` were read. A header taken on the edge that
raises ``block`` sets ``header_valid`` on that edge, and a learn request
taken on it moves the learn engine out of ``IDLE``. Either one holds
``header_idle`` or ``learn_idle`` low when the next edge samples it, and that
edge is the first at which the clear tests the two signals. The clear
therefore waits for such a request with or without the settle count, and the
fault only moves the clear's start and end two cycles earlier.

The sweep was a bench that was not committed. It ran 40 trials on the RTL
and on the RTL with the fault. Each trial did the following:

1. It learned a key.
2. It wrote ``TABLE_CLEAR``.
3. At an offset of 0 to 39 ``clk`` cycles after the write began, it offered
   a lookup of that key and a new learn request of a second key, both at
   once.
4. It looked up both keys after the clear.

Both designs gave the same responses and results in all 40 trials:

- Trials 0 to 11 took the two requests before the clear. In these, the lookup
  hit with the learned handle, and neither key was in the table afterwards.
- Trial 11 took both requests on the edge that lowered ready.
- Trials 12 to 39 took them after the clear. In these, the lookup missed and
  the second key stayed in the table.
- The only difference was the edge on which the later requests were taken:
  264 edges after the one that lowered ready on the RTL, and 262 with the
  fault.

The test
--------

The clear bench now checks each count against the interface, and a count
that differs is a ``BENCH FAIL``:

- ``reset_ready_edges`` is 263: the core reset ends two edges after the first
  edge that samples ``rst_n`` high, and the first transfer is taken on the
  261st edge after that.
- ``idle_clear_low_edges`` and ``held_result_clear_low_edges`` are 263. One
  waiting result is within the two that the result port holds, so that
  clear waits for none.
- ``held_response_clear_edges`` is 262: the first transfer is taken on the
  262nd edge after the one that transfers a learn response that the clear
  waited for.

``make clear-cycles`` runs the bench on the RTL and passes when it ends in
``BENCH PASS`` with no ``BENCH FAIL``. ``make clear-cycles-selftest`` copies
the RTL, applies the patch, and passes only when the bench fails on the
count of a clear that waits for nothing. Both are steps of ``make ci``.

Results
-------

Both targets were run at commit bc0b100 in the simulator, each in about 1 s.
``make clear-cycles`` gave:

.. code-block:: text

   FIGURE reset_ready_edges 263
   FIGURE idle_clear_low_edges 263
   FIGURE held_result_clear_low_edges 263
   FIGURE held_response_clear_edges 262
   BENCH PASS
   PASS clear-cycles: the table clear's counts are the interface's

``make clear-cycles-selftest`` ended in these lines:

.. code-block:: text

   BENCH FAIL idle_clear_low_edges 261, the interface gives 263
   BENCH FAIL held_result_clear_low_edges 261, the interface gives 263
   BENCH FAIL 2 errors
   PASS clear-cycles fails on tests/cases/clear_settle_skipped.patch

.. list-table::
   :header-rows: 1

   * - Count
     - Interface
     - RTL
     - RTL with the fault
   * - ``reset_ready_edges``
     - 263
     - 263
     - 263
   * - ``idle_clear_low_edges``
     - 263
     - 263
     - 261
   * - ``held_result_clear_low_edges``
     - 263
     - 263
     - 261
   * - ``held_response_clear_edges``
     - 262
     - 262
     - 262
   * - Clear bench before bc0b100
     -
     - PASS
     - PASS
   * - Clear bench from bc0b100
     -
     - PASS
     - FAIL

The clear that waits for a learn response ends at the same edge on both
designs. Its wait is longer than the settle count, and the fault makes the
clear start as soon as the block is idle, which is the same edge.

What failed or went unchecked
-----------------------------

- The comment in ``cidm_clear`` gives the settle count's two cycles as the
  time a learn request taken on the edge that raised ``block`` needs to show
  in ``learn_idle``. By the reading above, that request shows at the next
  edge. The settle count therefore sets the clear's length, which the
  interface gives, and does not guard that request. The comment was left as
  it is, because no RTL was changed.
- The bench does not read ``CTRL.TABLE_CLEAR`` through the clear, so the
  fault's effect on that bit is known only by reading.
- The bench was run in the simulator only. It was run outside ``make`` on
  the patched RTL of A1, of B0 of the grade and of the derivative (with the
  derivative's SRAM model), and gave the same four counts and ``BENCH PASS``
  on each. The fault was not applied to them, and ``make ci`` runs the bench
  on the base RTL alone.
- It is not among the runs of ``design.json``. The sign-off's mutants check
  runs only the top-level testbench, so a mutant of the settle count that
  the sign-off draws would still survive there.
- The sweep bench was not committed, and only this one fault was applied.
