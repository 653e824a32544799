Proofs of mutants 29, 98 and 109
================================

Three survivors of the sign-off's mutants check were taken as equivalent on a
reading of the RTL in "Testbench and model at five classes", section Mutants.
Each has now been applied to a copy of the released RTL, synthesized and given
to the equivalence checker. The checker finds the difference of mutant 109
at the enable pin of its SRAM, and a new bench of the SRAM enables catches it.
The checker's proofs of mutants 29 and 98 give no answer. An open formal
tool then proved both equivalent by k-induction on miters of the units that
they change (section Unit proofs of mutants 29 and 98 with open tools).

The mutants
-----------

The mutants check draws the same mutants on every run. A run at commit
1f5c5a1 (``signoff run signoff/cid_matcher.toml --only mutants --out
build/mutants_review -j 4``, ``PASS mutants 2 of 2 items passed, 394 s``)
left the same three survivors, with these changes:

.. code-block:: text

   survivor 29 (all): rtl/cidm_store.sv:180: bit 2 of the value after 'empty_index = 4'(e);' stuck at 1,
       in the logic of u_store.empty_index (Yosys's $mux, pin Y, bit 2 of 3)
   survivor 98 (control): rtl/cidm_learn.sv:416: the case match for 'MATCH: begin' inverted, in the logic of u_learn.match
   survivor 109 (control): rtl/cidm_bank.sv:49: u_clear.clear_write stuck at 1 in 'request_valid || clear_write',
       in the logic of u_bank[5].u_controller.access_valid

Each change is written as a patch in ``tests/cases`` that ``patch -p1``
applies to a copy of the RTL without fuzz.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Patch
     - Effect
   * - 29
     - ``mutant_29.patch`` sets bits 3 and 2 of ``empty_index`` after entry 12
       (the 3-bit multiplexer of the draw drives both)
     - The lowest free entry reads 12 instead of 0 when no entry is free
   * - 98
     - ``mutant_98.patch`` loads ``match`` in every state except ``MATCH``
     - ``DECIDE`` sees the match of the last ``WAIT_READ`` cycle
   * - 109
     - ``mutant_109.patch`` adds the parameter ``ACCESS_HELD`` to
       ``cidm_bank`` and sets it for bank 5
     - The SRAM of bank 5 is enabled in every cycle after reset
   * - 105
     - ``mutant_105.patch`` loads the fabric word into ``ahb_hrdata`` in an
       idle cycle, as mutant 105 of the same draw does
     - Caught by the bench, used for the self-test

How the proofs run
------------------

``make equiv-mutants`` first proves the released RTL equal to its own
synthesis (``equiv-released``), with the reference, stages and job of ``make
equiv``. For each mutant it then copies the RTL, applies the patch,
synthesizes the copy with the same script and compares the mutant's netlist
with the released netlist. Both resets are held for four cycles, ``scan_en``
and ``test_mode`` are held at 0, registers are free to pair by name or
behaviour, and the SRAMs are compared at their pins. Each proof has 900 s at
four threads, and only an exit of 0 counts as a proof.

A first version compared the released RTL straight with the mutant's netlist,
as ``make equiv`` does with the placed netlist. It gave no answer on mutant
105 within 300 s, whose difference shows on ``ahb_hrdata`` a few cycles after
reset, and none on mutant 29 within 1,316 s. The comparison of two netlists
found the difference of mutant 105 in 26 s.

Results
-------

``make equiv-mutants-selftest`` and then ``make equiv-mutants`` at commit
3d3b2b0, which added the target (the patches, ``tests/mutants/mutants.mk`` and
the bench in 41eedb4, the job in ``tools/`` in cdf89bd):

.. list-table::
   :header-rows: 1

   * - Proof
     - Verdict
     - Exit
     - Time
   * - Released netlist against the RTL
     - Equivalent
     - 0
     - 26 s
   * - Mutant 105 (self-test)
     - Not equivalent, ``ahb_hrdata[0]`` after 10 frames
     - 1
     - 26 s
   * - Mutant 29
     - No answer
     - 2
     - 682 s
   * - Mutant 98
     - No answer
     - 2
     - 704 s
   * - Mutant 109
     - Not equivalent, ``u_bank[5].u_controller.u_sram.u_macro.ce_in``
       after 526 frames
     - 1
     - 24 s

.. code-block:: text

   PASS equiv-mutants finds the difference of mutant 105
   PASS equiv-released: synthesized netlist equal to the RTL
   FAIL mutant 29 not proved, exit 2 (682 s), see build/checks/mutants/29/run.log
   FAIL mutant 98 not proved, exit 2 (704 s), see build/checks/mutants/98/run.log
   FAIL mutant 109 not proved, exit 1 (24 s), see build/checks/mutants/109/run.log
   0 proved, 3 not proved

Cause
-----

The checker pairs the registers of the two netlists by name or behaviour and
proves the pairs equal. Mutant 29 changes ``free_index`` in every cycle in
which the overflow store is full, so that pair differs in reachable states.
The checker named bits 3 and 2 of ``u_store.free_index`` as the only points
that differ, found no run in which an output parts, and spent its budget
searching for a relation between the registers (its lines are kept in
``tools/mutant_proofs_excerpts.txt``). The proof needs the relation that the
two indices agree whenever ``free_found`` is set, and that the learn engine
reads the index only then. That relation is an implication, not a pairing, and
the checker's search did not find it. A trial of the same comparison on the
overflow store and learn engine alone (2,093 registers, under a wrapper that
was then discarded) ended the same way after 600 s, so the size of the block
is not the cause.

Mutant 98 ends the same way. Its ``match`` register is loaded in other
states than the released one, so the pair differs in most cycles and agrees
in ``DECIDE``, the one state that reads it. That relation holds only because
the router returns two reads for the two requests, and the checker did not
find it either. It named the four bits of ``u_learn.match`` as the only points
that differ and again found no run in which an output parts.

Mutant 109 is a real difference at the pins of the bank 5 SRAM, which the
checker compares as outputs. The enable differs once the clear after reset has
ended, and the checker found that run in 24 s, with ``access_valid`` of bank 5
as the register that differs.

Tests
-----

Neither 29 nor 98 changes a port of the block, by the reading in "Testbench
and model at five classes", section Mutants, so no test at the ports can catch
them. Mutant 29 shows only on ``free_index`` while ``free_found`` is clear, a
value that the learn engine does not read and that the store's unit bench
does not check. Mutant 98 shows only if a third bank read arrives in the last
``WAIT_READ`` cycle, which the router does not deliver. A unit bench that
checked either would hold the RTL to a value that nothing reads, so both
mutants stay open.

Mutant 109 changes the enable pin of the bank 5 SRAM while the bank is idle.
The bank's results are read only under ``result_valid``, so the ports do not
show it either, but the macro then reads a row on every idle cycle. The new
bench ``tests/unit/cid_matcher_sram_tb.sv`` counts the enabled cycles of
every SRAM: 256 writes in the clear after reset, none in 300 idle cycles,
one per bank request under learn and header traffic, and none in the idle
cycles after it. ``make test-mutants`` runs it in the simulator on the
released RTL and on a copy with mutant 109 (commit ac8a229, whose RTL is the
released one):

.. code-block:: text

   BENCH PASS                                                          (released RTL)
   BENCH FAIL bank 5 SRAM enabled cycles in the clear after reset: 259, expected 256
   BENCH FAIL bank 5 SRAM enabled cycles in 300 idle cycles: 300, expected 0
   BENCH FAIL bank 5 SRAM enabled cycles under traffic: 110, expected 0
   PASS cid_matcher_sram_tb on the released RTL
   PASS cid_matcher_sram_tb catches mutant 109

The bench also passes in Verilator on the released RTL.

What failed or went unchecked
-----------------------------

The checker did not prove mutants 29 and 98, and no test catches them. The
section below proves them with open tools. The new bench is not in
``tests/unit/run.sh`` and not among the runs of ``design.json``, and the
sign-off's mutants check runs only the top-level bench, so mutant 109 will
still be a survivor there. The proofs compare synthesized netlists, so they
speak for the RTL only through the proof of the released netlist and the
synthesis of each copy. An attempt with open tools on the same wrapper, a
Yosys miter of the released and mutated RTL of the store and learn engine
from an all-zero start given to ABC's ``pdr``, was stopped by its 900 s limit
at frame 18 with no answer.

Unit proofs of mutants 29 and 98 with open tools
------------------------------------------------

Mutants 29 and 98 are now proved equivalent with Yosys and SBY, on the
smallest unit that contains the change and every reader of the changed
register. Each unit is built twice in one miter, once from the released RTL
and once from a copy with the mutant's patch, with the same inputs and the
same reset. Every output of the unit is asserted equal in every cycle after
the first, and SBY proves the assertions by k-induction, which is unbounded.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit and miter
     - Inputs
     - Property
   * - Mutant 29
     - ``cidm_store`` and ``cidm_learn``, wired as in ``cid_matcher``
       (``tests/formal/store_learn_miter.sv``)
     - All free
     - The store's ``found_*`` and ``store_used`` and every output of the
       learn engine are equal
   * - Mutant 98
     - ``cidm_learn`` (``tests/formal/learn_miter.sv``)
     - Free, with ``bank_read_valid`` assumed high only five cycles after a
       read request
     - Every output of the learn engine is equal
   * - Read return
     - ``cidm_router`` and the eight ``cidm_bank``, wired as in
       ``cid_matcher``, SRAM read data free
       (``tests/formal/learn_return.sv``)
     - All free
     - ``learn_read_valid`` is high only five cycles after
       ``learn_request_valid`` with ``learn_request_write`` low, with no
       reset in between

The learn engine reads ``free_index`` only through ``store_free_index``,
and nothing else in ``cid_matcher`` reads either, so the first unit holds
every reader of the register that mutant 29 changes. Mutant 98 changes only
``match``, which the learn engine alone reads. The store and learn engine
take their lookup and write ports only from each other, so the other inputs
of the first unit can be left free. The learn engine of the second unit
needs one assumption, because a third bank read in the last ``WAIT_READ``
cycle does change the outputs of mutant 98. The read return proof
discharges it on the router and banks that drive ``bank_read_valid``, with
their learn request inputs free, so it holds whatever the learn engine
requests. Its history register is built from the released copy's requests,
which the miter proves equal to the mutated copy's.

Both miters start with ``rst`` high in the first cycle, and every register
of the two copies starts with the same value. ``rst`` is free after that,
so resets in mid-operation are covered. The store and router have clock
gates, so those two proofs run with ``multiclock on`` and the latch model of
the gate cell from the unit benches (``tests/unit/ICGx1_ASAP7_75t_R.sv``).

Invariants and register sharing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miter that asserts only its outputs is not inductive, so each miter also
asserts the invariants of the reading in "Testbench and model at five
classes", section Mutants.

.. list-table::
   :header-rows: 1

   * - Miter
     - Register that may differ
     - Invariant
   * - Mutant 29
     - ``free_index`` in the store
     - Equal or ``free_found`` low
   * - Mutant 29
     - ``store_free_index`` in the learn engine
     - Equal or ``store_free`` low
   * - Mutant 98
     - ``match``
     - Equal in ``DECIDE``, and in ``MATCH`` the mutated ``match`` equals
       the released ``entry_match``
   * - Mutant 98
     - (released copy)
     - No read in flight outside ``WAIT_READ``, reads seen plus reads in
       flight plus the current request at most 2 in ``WAIT_READ``, no reads
       seen from ``HASH_KEY`` to ``READ_B``, and a bank request held only in
       ``READ_B``, ``WAIT_READ`` (reads) and ``WAIT_WRITE`` (writes)

Every other register pair is asserted equal. These pairs are not written by
hand: ``tests/formal/share_registers.py`` finds them in the flattened miter
(120 pairs for mutant 29, 39 for mutant 98), adds the assertion and the
start assumption for each, and makes the mutated logic read the released
register. That rewrite is sound because a reader then sees a value that the
added assertion holds equal to its own. It is needed because the solver
cannot show two separate copies of the CRC trees equal bit by bit. A first
store and learn miter with every pair asserted but not shared had no answer
after 900 s (yices at basecase step 1), and two copies of ``cidm_crc_frame``
with equal inputs had none after 120 s. With the logic shared, Yosys merges
the two copies, and only the logic behind the registers that may differ is
left to the solver.

Results
~~~~~~~

``make prove-mutants`` at commit 2f3e250 (the miters, script and patches in
d48a9c1, the include line in 378dcdc):

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - Verdict
     - Time
   * - Read return
     - smtbmc yices, k-induction, depth 4
     - PASS
     - 3 s
   * - Mutant 29
     - smtbmc yices, k-induction, depth 4
     - PASS
     - 154 s
   * - Mutant 98
     - smtbmc z3, k-induction, depth 1
     - PASS
     - 23 s

.. code-block:: text

   PASS learn reads return five cycles after their request (3 s)
   PASS mutant 29 equal to the released RTL at the outputs of the store and learn engine (154 s)
   PASS mutant 98 equal to the released RTL at the outputs of the learn engine (23 s)

On the learn miter yices gave no answer to the induction step in 300 s at
depth 1, and ABC's ``pdr`` was stopped by hand at frame 15 after about two
minutes, so that proof uses z3. A first version of the
in-flight invariant summed into 3 bits, and the induction step found the
overflow (8 counted as 0) at once.

``make prove-mutants-selftest`` applies a change that reaches the outputs
to each unit and passes only if the proof does not pass and a bounded run
of the same miter ends in a trace:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Proof
     - Bounded run
   * - ``store_free_index_odd.patch``
     - ``free_index`` odd whenever a free entry is found
     - FAIL at basecase step 1 (exit 2, 6 s)
     - Trace at step 1, ``free_index`` invariant (6 s)
   * - ``learn_match_early.patch``
     - ``match`` loaded in ``READ_B``, before the reads arrive
     - Induction fails (exit 4, 3 s)
     - Trace at step 13, ``MATCH`` invariant (32 s)
   * - ``bank_read_early.patch``
     - A learn read returned one cycle early
     - Induction fails (exit 4, 2 s)
     - Trace at step 7, bank stage of the return (2 s)

.. code-block:: text

   PASS store_free_index_odd.patch in the store and learn miter refuted, proof exit 2, trace found in 6 s
   PASS learn_match_early.patch in the learn miter refuted, proof exit 4, trace found in 32 s
   PASS bank_read_early.patch in the read return proof refuted, proof exit 4, trace found in 2 s

What is proved
~~~~~~~~~~~~~~

For mutant 29 the outputs of the store and learn engine are equal to the
released ones in every cycle after a reset, for every input sequence. For
mutant 98 the outputs of the learn engine are equal for every input
sequence in which bank reads return as the router and banks return them,
and the read return proof shows that they always do. The rest of
``cid_matcher`` is the same in the released and mutated designs and sees
the unit only through these outputs, so the whole block, with the same
power-up values, gives the same values at its ports and at every register
outside the unit. Mutants 29 and 98 are therefore equivalent to the
released RTL, and no test can catch them.

What remains unchecked
~~~~~~~~~~~~~~~~~~~~~~

The proofs rest on ``share_registers.py``, which the project wrote, and on
its argument above. The gate cell is the unit benches' model, not the
kit's, and inputs may change on either clock phase in the two multiclock
proofs, which allows more behaviours than the design has. The units start
from equal power-up values in both copies. Each self-test ends on an
invariant before the changed value reaches an output, so it shows that the
miter sees the change, not that the output assertion alone would.
The sign-off's mutants check runs only the top-level bench, so 29 and 98
stay on its list of survivors. The equivalence checker was not rerun on
them, and neither target runs in CI.
