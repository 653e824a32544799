B0 timing ECO
=============

B0 raises the hold uncertainty of ``clk``, ``hclk`` and the scan-shift clocks
from 5 to 10 ps and lowers the transition limit on data nets from 120 to
90 ps, with setup still met at SS. The ECO works on A0's routed database, may
add, resize or move at most 5% of A0's instances and leaves the clock tree,
SRAMs, pins and outline as they are. ``make b0 b0-gds`` runs it in steps that
each save a database (``eco/``), and ``signoff/cid_matcher_b0.toml`` judges
it against A0's routed DEF with its own limits and a frozen table. B0's
constraints source A0's and change only those three lines.

The B0 of record was built by ``make signoff`` on a clean checkout of commit
3230dac, which rebuilt A0 at five classes (the same DEF as the signed-off
A0 of 859ec5e) and ran the ECO on it. A whole
``signoff run signoff/cid_matcher_b0.toml --record`` on that build passed
(29 checks, 29 minutes with ``-j 10``), and its figures are in
``runs/signoff.csv`` under ``cid_matcher_b0``.

Parasitics
----------

The ECO times A0, its own steps and B0 on parasitics that OpenROAD extracts
with the kit's rules and via resistances, as the sign-off does. A first
version used the SPEF of the flow's final step, which the layout tool
extracts. On the same layout the two differed by several ps on single nets
(80.1 ps where the sign-off read 88.3 ps at ``load_slew5885/A`` of a
five-class B0, 90.6 ps where it read 92.7 ps on A0 below), which a 5 ps
target cannot absorb. Timed on the new parasitics, A0's worst setup and hold
slack came within 0.1 ps of the sign-off's. Within a step, the nets that the
ECO changes are timed on placement estimates until B0 is extracted again.

What B0 asked of A0
-------------------

``make b0-needs`` on the routed A0, with B0's constraints:

.. code-block:: text

   setup: worst 45.0 ps at SS, 232.5 ps at FF
   hold slow: worst 19.4 ps, 0 endpoints under 2 ps, 0 negative
   hold fast: worst 4.5 ps, 0 endpoints under 2 ps, 0 negative
   transition: 11 nets over 85 ps
       89.6 ps     0.2 um routed    1 loads  FAx1_ASAP7_75t_R       north channel    y 381.3-381.6  _043038_
       89.0 ps    64.0 um routed    2 loads  BUFx4_ASAP7_75t_R      south channel    y 101.4-144.1  net6581
       88.5 ps    49.5 um routed    1 loads  BUFx2_ASAP7_75t_R      middle band      y 182.1-230.2  net23043
       88.1 ps    74.9 um routed    1 loads  BUFx3_ASAP7_75t_L      south channel    y 145.1-194.8  net16994
     0 over the 90.0 ps limit; by zone: {north channel} 3 {south channel} 4 {middle band} 4

A0's flow repairs hold 10 ps above its own 5 ps uncertainty and transition
with a 25% margin under 120 ps, which is 90 ps, so with B0's constraints no
endpoint is negative (the worst +4.5 ps at FF, on register to register paths
in the band) and no data net is over 90 ps (the worst 89.6 ps, as the A0
sign-off also read). Eleven nets lie between 85 and 90 ps. Routing changed
nets again moves their neighbours by a few ps, so the ECO aims at 85 ps
(``B0_SLEW_TARGET``) and leaves hold alone above 2 ps (``B0_HOLD_TARGET``).

What the ECO did
----------------

The slew step found 12 nets over 85 ps on its own timing and mended each by
its cause, read from the driver's transition and the wire
(``build/cid_matcher_b0/7_1_slew.log``):

.. list-table::
   :header-rows: 1

   * - Cause
     - Nets
     - Fix
   * - Long wire behind a buffer, an inverter or a port:
       ``net6581`` (64 um) and ``net5734`` (40 um) in the south channel,
       ``net23043`` (50 um) and ``net10771`` (42 um) in the band,
       ``net16994`` (75 um) from the south channel into the band, a
       scan-enable branch ``net9436`` (59 um) and the input port
       ``hdr_data[80]`` (33 um)
     - 7
     - BUFx4 part way along the wire, taking the far loads
   * - Weak driver with room to grow in place: ``rebuffer12505`` (INVx2 to
       INVx3) and ``remap23693`` (AO221x1 to AO221x2)
     - 2
     - Sized up in place
   * - Weak driver with no larger size: two full-adder sum outputs
       (``_043038_``, ``_029053_``) and an AND3x1 into a clock gate enable
       (``_034433_``)
     - 3
     - BUFx4 next to the driver, taking all its loads

Every fix kept the setup slack of the paths through its net above A0's worst
(45.0 ps by the ECO's timing), and a second round found no net over 85 ps.
The hold step found no endpoint under 2 ps and the setup step none under 0,
so neither changed anything. The ten new cells were legalized with every
start cell locked, 41 nets were routed again incrementally, and the router
ended with no violation.

.. list-table::
   :header-rows: 1

   * - Cells of A0 (standard cells, no taps or fill)
     - Added
     - Resized
     - Moved
     - Removed
     - Share
   * - 68,284
     - 10
     - 2
     - 0
     - 0
     - 0.018% (limit 5%)

The hold buffers are all A0's own: 1,044 cells, 61.10 um2, 0.64% of the
9,558 um2 of standard cells in B0, under the 8% limit (``make
check-hold-buffers``). The ECO added none. ``b0_record.json`` in the build
folder lists the cells by name.

Before and after
----------------

Both columns are the sign-off command's figures on the same A0 layout, except
the hold slack and transition of A0 under B0's constraints, which come from
``make b0-needs`` above. Its extraction agreed with the sign-off's on A0's
worst hold slack and transition within 0.1 ps, and read setup 3.9 ps lower.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (859ec5e, recorded run)
     - B0 (3230dac, recorded run)
   * - Setup slack, SS and FF
     - +48.9 ps, +236.4 ps
     - +48.9 ps, +235.9 ps
   * - Hold slack, FF and SS, 10 ps uncertainty
     - +4.5 ps, +19.4 ps
     - +4.5 ps, +19.5 ps
   * - Worst transition, SS
     - 89.6 ps
     - 84.7 ps
   * - Standard-cell area
     - 9,557.1 um2
     - 9,558.2 um2
   * - Power
     - 84.56 mW
     - 84.56 mW
   * - Static IR drop
     - 0.91%
     - 0.91%

The B0 run passed every check: frozen (clock tree, ports, pins, pin order,
outline, logic and placement kept against A0's routed DEF, so no SRAM or
other start cell moved), slack and electrical with B0's limits, equiv and rtl
(65 compare points of the rtl check rest on random cycles, as in A0), DRC,
LVS, gate simulation, power, IR drop and the goals, among them the
disturbance goal at 0.018%:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cid_matcher_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence
-----------

``make equiv-b0`` proves B0's final netlist equal to A0's, register by
register, and then (``equiv-b0-rtl``) equal to the frozen RTL from the
resets, with no undecided point. On the build above both ended:

.. code-block:: text

   PASS equiv-b0: B0's final netlist equal to A0's
   Verdict: EQUIVALENT (exit 0): ... mode reset, ... assuming inputs held at constants: scan_en=0, test_mode=0
   PASS equiv-b0-rtl: B0's final netlist equal to the RTL

The command and its job file are in ``tools/`` (``eco.mk``,
``equiv_b0_job.yaml.in``).

Trial on the four-class A0
--------------------------

The ECO was first tried on the signed-off four-class A0 (commit facfc50),
with the ECO of commit 6576cfb. It needed no hold fix (worst +4.4 ps at FF)
and found ten nets over 85 ps, one over 90 ps (``_033440_``, 92.7 ps at
sign-off). Nine buffers and one size later, 0.02% of 55,672 cells, the
sign-off read 85.6 ps of worst transition with setup (+33.7 ps) and hold
(+4.4 ps) unchanged, and its frozen, slack, electrical, routing and equiv
checks passed. The structure check failed on ``hdr_data[20]``, an unread
class mask bit at four classes that the five-class configuration no longer
lists, and power could not be measured, since the five-class testbench
writes a CLASS register that the four-class netlist answers with an error.

Unchecked
---------

* The hold and setup steps had nothing to mend, so their fixes (delay cells
  beside the SRAM pin edges and ports, and restricted setup repair) did not
  act on either A0. The hold step was run once with an 8 ps target on a
  database of the first version, where it put an HB1xp67 before each of 26
  endpoints (25 of them scan inputs), and all 26 then met it. A delay cell
  before an output port and the second route after DRT-1231 have not run.
* Power and IR drop cannot be measured on a four-class layout. The sign-off's
  power check runs the testbench's workload on the final netlist, and the
  five-class testbench writes a CLASS register (0x020) that the four-class
  netlist answers with an AHB error. A run on the first version's trial
  layout stopped with:

  .. code-block:: text

     error run: the workload test=workload fails on the final netlist: BENCH FAIL: 3 errors in test workload, after: ERROR at cycle 447: write of 00000114 to 020 answered ERROR

* DRC, LVS, gate simulation and the rtl check were not run on the trial.
