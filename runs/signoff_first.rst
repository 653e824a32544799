First whole sign-off run
========================

The first whole run of the sign-off command was made on the routed design of
commit ea3c60c, with the configuration as it stood before d20f9d8. It ended
in 39 minutes:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 79 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": lrsp_data[18], lrsp_data[19], lrsp_data[20], lrsp_data[21]
           fail unread_input: 45 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[10], ahb_hwdata[11], ahb_hwdata[12], ahb_hwdata[13] and 40 more
   FAIL  electrical   12 of 13 items passed, 912 s
           fail port_buffers: 43 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[3] and 38 more
   PASS  slack        36 of 36 items passed, 932 s
   PASS  drc          3 of 3 items passed, 2069 s
   FAIL  mutants      1 of 2 items passed, 2079 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cid_matcher: run once with --record, and commit it
   SIGNOFF FAIL cid_matcher (not signed off): 25 passed; failed: mutants, structure, electrical, record

Timing, clocks, crossings, equivalence with the RTL and the synthesized
netlist, gate simulation, DRC, LVS, power, IR drop and routing all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS and FF
     - +38.9 ps, +239.2 ps
   * - Hold slack, FF and SS
     - +6.5 ps, +26.1 ps
   * - Clock latency (mean at the registers)
     - 214 ps
   * - Clock skew, all registers and port registers
     - 87.5 ps, 9.0 ps
   * - Clock slew at the register pins
     - 33 ps
   * - Router violations, DRC violations
     - 0, 0
   * - Static IR drop
     - 5.5 mV (0.78%)
   * - Power
     - 82.5 mW, of which the SRAMs 66.1 mW
   * - Sustained rate in the testbench
     - 667 Mpps

Causes and fixes:

* The 45 unread inputs and four constant outputs are the interface's reserved
  and ignored bits (class mask bits at and above ``CLASSES``, ``lrn_data``
  bits 22:18, the write data bits that name no register field,
  ``HTRANS[0]``, ``test_mode``) and ``lrsp_data`` bits 21:18, which are 0.
  They are now listed under ``[[allow]]`` with these reasons.
* The 43 ports went straight to their registers, as the plan has it, with no
  buffer. Placement now puts a BUFx2 on every port after the scan stitch.
* The mutation score is the testbench's, with five survivors in the overflow
  store's match and free-entry indices, the CLASS length bound and the AHB
  settle counter. It stays in the pending list.
* The record check needs a first ``--record`` run.

The checks that failed were run again on the rebuilt design (commit facfc50)
with ``--only structure,electrical,slack,clocks,routing``, and all five
passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (ea3c60c)
     - Port buffers (facfc50)
   * - structure, electrical
     - FAIL, FAIL
     - PASS, PASS
   * - Setup slack, SS and FF
     - +38.9 ps, +239.2 ps
     - +33.7 ps, +212.7 ps
   * - Hold slack, FF and SS
     - +6.5 ps, +26.1 ps
     - +9.4 ps, +24.5 ps
   * - Clock latency, skew, port register skew
     - 214 ps, 87.5 ps, 9.0 ps
     - 207 ps, 96.6 ps, 19.0 ps
   * - Router violations
     - 0
     - 0

A second whole run on the same design (facfc50), with ``--record``, passed
every check but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1371 s
   FAIL  mutants      2 of 3 items passed, 1377 s
           fail pending/all: nothing fails under the pending row cid_matcher:mutants:all: remove the row
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cid_matcher (not signed off): 27 passed; failed: mutants

The testbench had gained runs in the meantime and now catches enough mutants,
so the pending row was removed. Its figures (setup +33.7 ps, hold +9.4 ps,
8,549 um2 of cells, 82.7 mW, 667 Mpps) stand in ``runs/signoff.csv``.

A third whole run on the same design, with the row removed and the figures
compared with ``runs/signoff.csv``, ended in 26 minutes with:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1369 s
   SIGNOFF PASS cid_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own clock check still fails on the SRAM clock advance at SS
(see "SRAM clock at the clock tree"), which stays in the pending list.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was run in a fresh clone of commit 29ab4b0 with an empty
build folder. It synthesized, laid out and streamed the design, wrote the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), ran
the whole sign-off and then the clock check, in 32 minutes. The rebuilt
design gave the same figures as the recorded one, and the record check
passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cid_matcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL sram setup slow u_bank[3].u_controller.u_sram.u_macro: clock pin 91.0 ps ahead of its launch registers, at most 60
   14 passed, 8 failed

``make signoff`` therefore ends with an error, on the clock check alone,
which stays in the pending list.

Rebuild after the clock tree change
-----------------------------------

The clock tree of commit 9354b36 (a 20 ps skew bound and SLVT launch
buffers, section D of the SRAM clock record) moved the setup slack at SS
from +33.7 ps to +11.3 ps, more than the record check allows, so the design
was rebuilt from an empty build folder at that commit and signed off with
``--record``. The clock check then ran on the same routed design. Both pass:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 482 s
   PASS  clocks       16 of 16 items passed, 1340 s
   SIGNOFF PASS cid_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS sram setup slow u_bank[0].u_controller.u_sram.u_macro: clock pin 52.2 ps ahead of its launch registers, at most 60
   PASS sram hold fast u_bank[3].u_controller.u_sram.u_macro: clock pin 19.6 ps ahead of its launch registers, at least 15
   22 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - 29ab4b0
     - 9354b36
   * - Setup slack, SS, TT and FF
     - +33.7, +158.9, +212.7 ps
     - +11.3, +158.2, +212.2 ps
   * - Hold slack, FF and SS
     - +9.4, +24.5 ps
     - +9.5, +25.5 ps
   * - Clock latency, skew, port register skew
     - 207, 96.6, 19.0 ps
     - 253, 50.6, 8.4 ps
   * - SRAM clock advance, FF and SS
     - 27.9 to 38.7, 79.3 to 91.0 ps
     - 19.6 to 25.2, 40.6 to 52.2 ps
   * - Cell area, routed cells
     - 8,549 um2, 55,672
     - 8,633 um2, 56,795
   * - Power, static IR drop
     - 82.7 mW, 0.78%
     - 82.7 mW, 0.74%

The new figures stand in ``runs/signoff.csv``.
