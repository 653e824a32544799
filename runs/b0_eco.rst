B0 timing ECO, trial on the four-class A0
=========================================

B0 raises the hold uncertainty of ``clk``, ``hclk`` and the scan-shift clocks
from 5 to 10 ps and lowers the transition limit on data nets from 120 to
90 ps, with setup still met at SS. The ECO works on A0's routed database, may
add, resize or move at most 5% of A0's instances and leaves the clock tree,
SRAMs, pins and outline as they are. ``make b0 b0-gds`` runs it in steps that
each save a database (``eco/``), and ``signoff/cid_matcher_b0.toml`` judges
it against A0's routed DEF with its own limits and a frozen table. B0's
constraints source A0's and change only those three lines.

This record is a trial on the four-class A0 of commit facfc50, which the third
whole sign-off run passed (commit bacb22f), copied aside before the
five-class rebuild. The ECO and the sign-off configuration are those of
commit 6576cfb. The figures of the five-class A0 are to replace these.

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

What B0 asks of A0
------------------

``make b0-needs`` times the routed A0 with B0's constraints:

.. code-block:: text

   setup: worst 33.6 ps at SS, 212.0 ps at FF
   hold slow: worst 19.6 ps, 0 endpoints under 2 ps, 0 negative
   hold fast: worst 4.4 ps, 0 endpoints under 2 ps, 0 negative
   transition: 10 nets over 85 ps
       92.7 ps    25.1 um routed    1 loads  OAI21x1_ASAP7_75t_L    middle band      y 161.6-186.4  _033440_
       89.7 ps   129.2 um routed    2 loads  BUFx16f_ASAP7_75t_R    middle band      y 150.0-273.1  net2052
       88.6 ps     0.1 um routed    1 loads  O2A1O1Ixp33_ASAP7_75t_R south channel    y 101.1-101.1  net18611
       88.3 ps   154.4 um routed    2 loads  BUFx24_ASAP7_75t_R     middle band      y 139.7-282.8  net2344
     1 over the 90.0 ps limit; by zone: {middle band} 3 {south channel} 3 {north channel} 4

No hold repair was needed. The flow repairs hold with a 10 ps margin, so the
extra 5 ps of uncertainty left every endpoint positive, the worst at FF
(+4.4 ps). No SRAM input or port came within 5 ps. The strips beside the
SRAM pin edges hold 264 to 323 um2 of fill each, room for over 4,000 HB1xp67
delay cells, and none was used.

The flow's repair keeps a 25% margin under the 120 ps limit, which is 90 ps,
so the nets lay just under B0's limit or, in one case, over it. The sign-off
found the same net:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_store.found_handle[16]$_DFF_P_/D 0.09272 ns (at most 0.09), _071282_/Y 0.09251 ns (at most 0.09)

The ECO aims at 85 ps (``B0_SLEW_TARGET``), because routing the changed nets
and their neighbours again moves transitions by a few ps.

What the ECO did
----------------

Each net over 85 ps was mended by its cause, read from the driver's own
transition and the wire:

.. list-table::
   :header-rows: 1

   * - Cause
     - Nets
     - Fix
   * - Long wire, fast driver: ``net2052`` (129 um) and ``net2344``
       (154 um), which run north and south along the east side of the spine
       through the middle band
     - 2
     - BUFx4 halfway between the driver and the late loads
   * - Weak driver whose larger size fits in the free sites beside it
       (XNOR2xp5)
     - 1
     - Sized up in place (XNOR2x2)
   * - Weak driver with no larger size or no room beside it: the OAI21x1 of
       ``_033440_`` with 25 um of wire, two full-adder sum outputs, a scan
       flop output, an O2A1O1Ixp33, an XOR2xp5 and an AND2x2 with 7 loads
     - 7
     - BUFx4 next to the driver, taking all its loads

A fix may not take the paths through its net below A0's worst setup slack at
SS, and one that would is left while the net stays under 90 ps. None had to
be left here. The hold step found no endpoint under 2 ps
(``B0_HOLD_TARGET``), and the setup step no endpoint under 0, so neither
changed anything. The 9 new cells were legalized with every start cell
locked, and the incremental global and detailed route closed with no
violation. ``make b0 b0-gds``, with its two extractions, took 3 min 31 s on
6 threads. A later change of the route script (commit fc1e11f) made
``make b0`` run the route step and those after it only, in 1 min 23 s, and
gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Cells of A0 (standard cells, no taps or fill)
     - Added
     - Resized
     - Moved
     - Removed
     - Share
   * - 55,672
     - 9
     - 1
     - 0
     - 0
     - 0.02% (limit 5%)

A0's own hold repair left 1,349 hold buffers (81.66 um2), 0.96% of the
8,550 um2 of standard cells in B0, under the 8% limit (``make
check-hold-buffers``). The ECO added none. ``b0_record.json`` in the build
folder lists the cells by name.

Before and after
----------------

Timing figures are the sign-off command's with B0's configuration, on A0
(``--only electrical,slack``) and on the trial (``--only
timing,frozen,placement,routing,goals,equiv,structure``). Cell area, power
and IR drop of A0 are those of the whole sign-off runs on the same layout
(commit facfc50).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, B0 constraints
     - B0 trial
   * - Setup slack, SS and FF
     - +33.7 ps, +212.7 ps
     - +33.7 ps, +213.3 ps
   * - Hold slack, FF and SS
     - +4.4 ps, +19.5 ps
     - +4.4 ps, +19.5 ps
   * - Worst transition, SS
     - 92.7 ps (FAIL)
     - 85.6 ps
   * - Standard-cell area
     - 8,548.6 um2
     - 8,549.6 um2
   * - Power
     - 82.7 mW
     - not measured
   * - Static IR drop
     - 0.78%
     - not measured

On the trial, electrical, slack, clocks, sdc, constrained, exceptions,
corners, parasitics, routing, placement, frozen (placement, clock tree,
ports, pins, pin order, outline and logic kept) and equiv passed, and the
disturbance goal read 0.018%. The worst transition is on a net that the ECO
did not touch (``load_slew2332/A``, 85.6 ps), which the new routes beside it
moved over the target. The structure check failed on ``hdr_data[20]``, an
unread class mask bit at four classes that the five-class configuration no
longer lists, and the goal on ``bench_mpps`` had no figure, as the bench was
not run. The run took 27 minutes with ``-j 4``. ``make check-disturbance``
read the same goal at 0.018%, and its self-test, which moves one placed cell
in ten of a copy by a site, failed it at 8.16%. ``check-hold-buffers-selftest``
failed a layout whose hold buffers take 28% of the cell area.

``make equiv-b0`` proved B0's final netlist equal to A0's register by register
in a few seconds, and ``equiv-b0-selftest`` found the difference of an OR for
an AND in a copy. The RTL leg (``equiv-b0-rtl``) was left out, because the
RTL has five classes now.

The same ECO on the five-class A0
---------------------------------

The same commit was also run on a copy of the five-class A0 built at commit
057574f. ``make b0-needs`` found no hold endpoint under 2 ps (worst +4.5 ps at
FF) and no net over 90 ps, and 12 nets between 85 and 90 ps, one of them on
the scan-enable tree. ``make b0 b0-gds`` took 5 min 21 s, added 10 BUFx4 and
sized two cells in place, 12 of 68,284 cells (0.018%). The sign-off with B0's
configuration (``--only
timing,frozen,placement,routing,goals,equiv,rtl,structure,power,ir``, 34
minutes) passed every check, rtl included, but the goal on ``bench_mpps``,
which had no figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 on the five-class A0
   * - Setup slack, SS and FF
     - +48.9 ps, +235.9 ps
   * - Hold slack, FF and SS
     - +4.5 ps, +19.5 ps
   * - Worst transition, SS
     - 84.7 ps
   * - Standard-cell area
     - 9,558.2 um2
   * - Hold buffers (all from A0's flow)
     - 61.10 um2, 0.64%
   * - Power
     - 84.6 mW
   * - Static IR drop
     - 0.91%

``make equiv-b0`` proved its final netlist equal to A0's and, in
``equiv-b0-rtl``, to the RTL. The sign-off was not run on this A0 with B0's
constraints, so its figures before the ECO are the ECO's own.

Unchecked
---------

* The hold and setup steps had nothing to mend, so their fixes (delay cells
  beside the SRAM pin edges and ports, and restricted setup repair) did not
  act in this trial. The hold step was run once with an 8 ps target on a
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
