The 8k-entry derivative
=======================

The derivative (level ``cid_matcher_8k``) stores four-entry buckets in eight
``fakeram7_256x256`` SRAMs and keeps every limit of the 1.2 GHz grade, in an
outline of its own. It is built by ``make derivative-gds`` from the patched
copy of the RTL in ``build/cid_matcher_8k`` (``derivative_8k/rtl.patch``
after A1's and the grade's B0 patches), with the grade's constraints under
the new SRAM's name (``constraints/cid_matcher_8k``) and the settings of
``flow/cid_matcher_8k.mk``. The first synthesis gave 50,859 cells, against
the plan's estimate of about 54,000 and the 51,829 of B0 of the grade: the
four-entry compares and the write selects add cells, and the 128-bit learn
read registers at every bank and their merge in the router are gone.

The first routed layout (commit 5ec2d71, routed DEF MD5
f5032eb58539cb69073bc02cf53b1a68) passed every layout and timing check of the
sign-off command at once, in a partial run (``--only`` the logic, layout,
timing and deck checks, 19 passed). Later commits changed only the bench and
the records, and the same DEF was rebuilt at commit 5ec2d71 and later with
the same MD5. The whole recorded run on it is described in the section
"Recorded run". From commit 5dbb015, with the SRAM's setup and
hold checks at 55 ps, the derivative is built again from synthesis, and the
run record "SRAM setup and hold at 55 ps" gives that layout and its
figures.

Floorplan
---------

The floorplan follows the specification's rules from the data flow:

* Outline 108.864 by 544.320 um (59,257 um2). The floorplan script derives
  it from the synthesized cells, a 130 um2 reserve for the 51 spare groups
  and the SRAMs at a 50% start and an aspect of 5. From the RTL freeze on it
  is held by ``CORE_OUTLINE`` and the sign-off's ``die_area_um2`` goal, and
  the floorplan check holds the start to 52% (50.0% measured, with the
  134.6 um2 of spares).
* Two columns of four SRAMs, west ``FN`` and east ``N``, touching the core
  edges, so that the pins of both columns face the spine (42.35 um between
  the pin edges). Two SRAMs stand north and two south of the middle band,
  which is 203.3 um high between the SRAM edges. The grade's 1.08 um gap
  between SRAMs of one column is kept.
* Each bank's registers, compares and write select are placed by the placer
  along its SRAM's pin edge. The learn engine sits at the north end of the
  band, under the learn pins, and the hash, router, store and resolver fill
  the band between the header pins (west) and result pins (east).
* Grid on M8 and M9 with the macro grid of the new SRAM, whose supply pins
  are M4 rails across its whole width, as in the released SRAM.

The spine's demand at the SRAM rows was estimated on the grid's database
before placement (``make derivative-spine-demand``). Registers of a bank and
cells on an SRAM pin's net are put beside their SRAM, other registers in the
band, and other logic at the mean of its nets.

.. code-block:: text

   spine 33.25 to 75.60 um (42.35 um)
   row                y     bank  learn  other  selects  demand    M3    M5    M7     M5+M7
   outer_north  460- 544        0    223      0      512     735  1127   818   583       52%
   inner_north  374- 458       89    203    256      512    1060  1127   818   583       76%
   inner_south   86- 170       89      0    323      512     924  1127   818   583       66%
   outer_south    0-  84        0      0      0      512     512  1127   818   583       37%

At the inner north row about 1,060 vertical wires need 76% of the 1,401 M5
and M7 tracks that the straps leave, with the 1,127 M3 tracks beside them,
so the through buses and the learn port were left in the spine and nothing
was routed over the SRAM columns. Global routing agreed: it reported
``518 gcell edges exceed the adjusted capacity by 540 tracks; all have free
tracks``. Of the 362 gcells in its congestion report, each over by at most
3 tracks, 337 lie in the band (x 33 to 70 um, y 248 to 374 um, where the
router, store and resolver meet) and 25 at the mouth of the inner north SRAM
row (y up to 383 um), none in the spine beside the other SRAM rows. The
detailed router ended with 0 violations, and the sign-off's DRC is clean.

SRAM clock gates
----------------

The first tree build stopped in the step that clocks each SRAM gate a level
above its leaf buffer:

.. code-block:: text

   Error: cts.tcl, 40 invalid command name "NULL": a call before this one found nothing

In the longer strip the tree builder balanced each gate's branch against the
registers with a ``BUFx12f`` behind the gate, so the SRAM clock pin was no
longer driven by the gate, and it also resized the gates (``ICGx1`` to
``ICGx4``, three flavours). That buffer would have taken the SRAM's clock
advance. The level sets ``SRAM_GATE_NETS_KEPT``, with which the tree step
removes the buffers between each gate and its SRAM and gives the gates back
``ICGx4_ASAP7_75t_L``, before the tap-up step (8 buffers removed). The
released levels do not set it, and rebuild to their recorded DEFs.

Own clock check on the routed design (``make derivative-check-clocks``): the
SRAM clock pins come 23.2 to 37.7 ps ahead of their launch registers at FF
(at least 15) and 51.6 to 72.1 ps at SS (at most 75); the gate enables keep
at least 217.8 ps of setup and 114.0 ps of hold slack; insertion 333.6 ps
and skew 58.4 ps over 7,832 registers at SS. The sign-off's port skew is
28.8 ps, against the grade's B0 with 41.0 ps. No hold buffer stands on an
SRAM input path (2,791 hold buffers in all).

Worst paths by group
--------------------

``make derivative-path-groups`` on the routed database with its parasitics
(slack at SS, setup):

.. code-block:: text

   slow   max  hash_stage_1           24.5 ps  u_input.header_window[156] -> u_hash.stage_high_a[2]
   slow   max  compare                66.3 ps  u_bank[1] rd_out[240] -> u_bank[1].u_controller.result_handle[8]
   slow   max  write_back            348.7 ps  u_bank[5] rd_out[83] -> u_bank[5] wd_in[83]
   slow   max  write_bus              76.7 ps  u_router.write_data[65] -> u_bank[7] wd_in[126]
   slow   max  request_transport     420.0 ps  u_router.request_valid[2] -> u_bank[2].u_controller.access_learn_read
   slow   max  result_transport      221.8 ps  u_bank[4].u_controller.result_handle[17] -> u_resolver.arrived_handle[89]
   slow   max  output_ports           71.2 ps  u_clear.clear_busy -> lrn_ready

The four-entry compare (SRAM read data to the result registers) keeps
66.3 ps, against the grade's 70.8 ps for two entries. The write's second
cycle (``write_back``, read data through the select to the same SRAM's write
data pins, one gated clock) keeps 348.7 ps at SS and 156.4 ps of hold at FF.
The write bus to the far banks' write data pins now passes the select too
and is the closest SRAM input path. The transports keep more than 420 ps.
The hash stage sets the worst slack of the block, as in the grade. The
sign-off's timing gives +31.7 ps of setup at SS and +7.8 ps of hold at FF,
with 10 ps of hold uncertainty, and a worst transition of 86.9 ps
(``_070563_/A``, limit 90 ps).

Bench
-----

The derivative's bench is the locked bench with A1's patch and
``derivative_8k/tb.patch``, run by ``make derivative-bench`` at 0.833 and
0.889 ns. Three cases that the first release left to a hang or to the model
are checked since commit 99c60aa.

Every header is held to the latency bound for a header held by conflicts,
18 cycles from its accept, which the interface description states with its
derivation (section The 8k-entry derivative). The bound applies while
``res_ready`` has stayed high since the oldest header in flight was
accepted, and a header that misses it is named with its tag. Over every run
at both periods the longest held result took 15 cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - Results held to the bound
     - Longest (cycles)
   * - conflict, with its parts
     - 21,663
     - 15
   * - core_reset
     - 510
     - 15
   * - workload, store_peak, fabric_reset
     - 2,100, 4,019, 3,156
     - 14
   * - fill, learn, config, ahb
     - 6,043, 1,070, 3,260, 200
     - 13
   * - random (seeds 1 and 2), backpressure
     - 704 to 710 of 1,764 and 1,818, 60 of 1,455
     - 12

The random and backpressure runs drop ``res_ready`` at random, so most of
their headers are not held to the bound. With the router's busy flop ignored
(``tests/cases/derivative_8k_busy_ignored.patch``) the conflict run now fails
on this check, where it failed only by the watchdog before:

.. code-block:: text

   ERROR at cycle 4568: header with tag 04bf without a result 18 cycles after its accept, over the bound of 18 for a header held by conflicts

The conflict run's ``flow_learn`` part offers one repeated window with all
five classes every cycle, for each of the 16 places of its class 0 banks
(bucket A in banks 0 to 3, bucket B in 4 to 7), beside 90 learn operations
queued back to back. Inserts of new random keys alternate with deletes of
the earlier ones, so that every operation writes a row. The rate is taken
over 1,200 cycles after 100 of warm-up, in which 64 learn operations were
answered at every place. The worst place (banks 3 and 7) carries 0.462
headers per cycle, ``FIGURE flow_learn_mpps 554.0`` at 1.2 GHz, and the best
0.484. The router model gives 555.6 Mpps for the worst single flow with the
released learn mix and 550 Mpps when every operation writes
(``model/results.rst``). Both lie under the 562.5 Mpps of random windows and
above the 450 Mpps that the interface description accepts for a burst of
one repeated window. The figure is printed, not held as a goal.

A unit bench of the bank (``make derivative-bank-bench``,
``tests/derivative_8k/bank_tb.sv``) loads rows into the SRAM model that hold
one key in every subset of the four slots, five rows a subset, beside
invalid copies of the key, entries one bit off in length or fingerprint and
other keys, and then runs 20,000 random cycles of probes, learn reads and
learn writes on rows drawn from a small key pool (1,762 accesses found the
key in more than one slot). It checks a probe's hit, the lowest matching
slot's handle, its sequence and class, and a learn read's valid bits, match
flags and first handle, against the bench's own copy of each row. With the
highest slot taken first (``tests/cases/derivative_8k_highest_slot_first.patch``)
``make derivative-bank-bench-selftest`` sees it fail:

.. code-block:: text

   BENCH FAIL: probe of row 15 with its key in slots 0,1: result_handle 0x32c0b of slot 1, expected 0x3393b of slot 0 (1872 errors)

``make derivative-bench-selftest`` still fails on each of its faults: the
slot select off by one and the write's read skipped in the learn run, the
router monitor's meeting count in the slots part, and the busy flop ignored
and the resolver mutant in the conflict run.

Recorded run
------------

``signoff run signoff/cid_matcher_8k.toml --record --out build/signoff_8k -j 8``
at commit 99c60aa, on the build above (routed DEF MD5
f5032eb58539cb69073bc02cf53b1a68), ended ``SIGNOFF PASS`` with 28 checks
passed (frozen, antenna, rebuilt, levels, faults and record not applicable).
It is the first run with the outline goal in the derivative's locked limits
and with the bench above, and its figures were recorded by commit edaa698.
The first recorded run, at commit 180b1be with the goal in the sign-off
configuration and the bench of release 1.4, also passed with 28 checks and
gave the same figures, so ``runs/signoff.csv`` changed only by the added
``bench_flow_learn_mpps``.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS cid_matcher_8k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's workload gives 535.2 Mpps at its 1,125 MHz figure, 570.88 Mpps
at 1.2 GHz (goal at least 562.5), with a learn share of 2.34% of bank cycles,
and the conflict run's ``flow_learn`` part 554 Mpps at 1.2 GHz.
The fill run stored 6,043 entries at the first ``FULL``, against the capacity
model's lowest of 5,663. The latency is 11 cycles. Mutants: 30 of 30 caught,
20 of 20 in control logic. The die area goal holds at 59,256.9 um2 (at most
59,257). The own checks (``make derivative-checks``) passed on the same
build: clocks, flops off the chains (4 allowed, 7,888 on 24 chains), SLVT
15.9% of the routed cells, floorplan with spares, start and the SRAMs' pin
edges, scan shift through all 24 chains and the four-state reset on the RTL,
the synthesized and the routed netlist.

Power
~~~~~

The recorded figure averages the whole ``+test=workload`` run at TT, with
10.8 mW added for each SRAM by the limits (86.4 mW of ``macro_mw``). The
SRAM figures rest on the kit's typical-only view, so power and IR drop are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 of the grade
     - Derivative
   * - ``power_mw``, whole workload
     - 71.535
     - 112.661
   * - ``macro_mw`` added
     - 43.200 (8 x 5.4)
     - 86.400 (8 x 10.8)
   * - SRAM instances' own power (their clock pins)
     - 8.54
     - 8.22
   * - Logic (internal, switching and leakage less the SRAMs)
     - 19.8
     - 18.0
   * - Clock tree, sequential, combinational
     - 5.478, 10.217, 4.104
     - 4.869, 8.051, 5.124
   * - Static IR drop (of 3%)
     - 0.70%
     - 0.84% (5.9 mV)
   * - Power over the sustained traffic alone (own run, mW)
     - 87.514
     - 129.994
   * - SRAM busy, whole run and sustained span (RTL)
     - 28.3%, 62.7%
     - 27.7%, 62.1%

The own figures come from ``make breakdown`` on the same build and recorded
run folder (``LEVEL=cid_matcher_8k``, with the derivative's RTL, bench,
constraints and limits): its own run of the routed netlist gives 112.696 mW
over the whole workload, within 0.1% of the recorded figure, and 129.994 mW
over the 4,000 cycles of sustained traffic, in which the banks are busy
62.1% of the time. The logic draws about 1.8 mW less than in B0 of the grade, mostly in the
flops, because the 1,024 learn read registers and the 128-bit merge are gone,
while the four-entry compares and the write selects add combinational power.
The block's power grows by the 43.2 mW that the limits add for the wider
SRAMs.

Against B0 of the grade
-----------------------

B0 of the grade's column is its recorded run (commit f771d44), the
derivative's its recorded run above. Cell counts and area leave out taps and
fill (``make derivative-cell-count``).

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 of the grade
     - Derivative
   * - Outline (um), area (um2)
     - 86.4 x 432.0, 37,325
     - 108.864 x 544.320, 59,257
   * - SRAMs, area (um2)
     - 8 x ``fakeram_256x128``, 11,236
     - 8 x ``fakeram7_256x256``, 22,344
   * - Cells synthesized
     - 51,829
     - 50,859
   * - Standard cells routed, area (um2)
     - 75,560, 10,288.9
     - 80,792, 10,377.3
   * - Scan flops, buffers, inverters, hold buffers (cells)
     - as the grade's record
     - 7,888, 15,449, 17,078, 2,791
   * - SLVT share of the routed netlist
     - 11.7%
     - 15.9%
   * - Setup slack at SS, hold slack (FF)
     - +30.4 ps, +9.0 ps
     - +31.7 ps, +7.8 ps
   * - Worst transition
     - 78.8 ps
     - 86.9 ps
   * - Port register clock skew
     - 41.0 ps
     - 28.8 ps
   * - Signal wire, vias
     - 734,229 um, 842,129
     - 855,361 um, 865,842
   * - Power at TT, whole workload; IR drop
     - 71.5 mW, 0.70%
     - 112.7 mW, 0.84%
   * - Sign-off
     - OPEN (28), area goal
     - PASS (28)

Not checked
-----------

The spine's demand is an estimate from expected positions, not a count of
routed wires per cut, and it was not compared with the routed layout beyond
the global router's congestion report. Power and IR drop rest on the SRAM's
typical-only view and on the 10.8 mW a SRAM of the limits. One repeated
window at five classes beside back-to-back learn writes carries 554.0 Mpps
at 1.2 GHz in the bench, under the 562.5 Mpps of random windows, and the
bench's 16 places of the flow's banks are the only flows measured. The bound
for a header held by conflicts is derived from the router's arbitration and
the learn engine's spacing, and the bench meets it with 3 cycles to spare,
but no bench run was built to reach it. Headers whose results wait for
``res_ready`` are not held to a bound. The lowest-slot order is checked by the
bank's unit bench on rows loaded into the SRAM model, never through the
block's ports, and that bench never asserts ``clear_write`` or ``scan_en``
and resets only at its start. Its self-test message names a slot of a higher
handle, which a fault of the write-back can also give. The scan chains are
not reordered after the clock tree.

Commands
--------

.. code-block:: sh

   make derivative-gds derivative-views derivative-layout-picture   # 8 threads
   make derivative-spine-demand derivative-path-groups derivative-cell-count
   signoff run signoff/cid_matcher_8k.toml --record --out build/signoff_8k -j 10
   make derivative-checks derivative-bench derivative-bench-selftest
   make derivative-bank-bench derivative-bank-bench-selftest
