Connection-ID matcher integration notes
=======================================

The matcher is delivered as a hard block, ``cid_matcher``, one for each 400GbE
port. It is a strip of 86.4 um by 432.0 um in the port lane, with the
handshake tracker to the north and the port statistics block to the south.
Eight ``fakeram_256x128`` SRAMs fill its west and east edges, and its logic
lies in a band across the middle and in the spine between the SRAM columns.
The block has five length classes (``CLASSES`` = 5) and comes in two
steppings, A0 and B0, with the same function, pins and outline, and in a
1.2 GHz grade for the same slot. The grade's metal revision A1 adds one
register (see `Revisions`_), and the grade's B0 keeps A1's registers and
gates the SRAM clocks (see `B0 of the 1.2 GHz grade`_). The 8k-entry
derivative has twice the entries in a larger slot of its own (see `The
8k-entry derivative`_). The behavior
at the ports and registers is specified in "Connection-ID matcher
interface".

Source of the figures
---------------------

Every figure of a layout, view or sign-off run in these notes comes from a
clean clone of commit 5dbb015, on which ``make signoff SIGNOFF_FLAGS="--record
-j 14"`` built all six steppings and their views and recorded the whole
sign-off run of each (figures in ``runs/signoff.csv``), except those of B0 of
the 1.2 GHz grade, which come from its recorded sign-off run on a clean clone
of commit e8d611c. The run record "SRAM setup and hold at 55 ps" describes
both. A0 (28 checks), B0 (29), the grade (29), A1 (29) and the 8k-entry
derivative (28) give ``SIGNOFF PASS``, and B0 of the grade
``SIGNOFF OPEN`` (28), open only on its area goal.
Slack, clock arrival, port register skew, power
and IR drop are taken from the sign-off reports. The clock tree paths are read
from the Liberty views of the same build, and the pins and supply straps from
its LEF view. The scan figures come from the project's scan checks on the same
build (see `Scan runs`_).

Ports by edge
-------------

.. list-table:: Pins, 5dbb015, LEF view of the routed A0
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layer and span
   * - West
     - Header source
     - ``clk``, ``rst_n``, ``hdr_valid``, ``hdr_data[191:0]``, ``hdr_ready``
     - 196
     - M4, y 171.5 to 260.3 um
   * - East
     - Result sink
     - ``res_valid``, ``res_data[39:0]``, ``res_ready``
     - 42
     - M4, y 171.5 to 175.4 um
   * - North
     - Handshake tracker
     - ``lrn_valid``, ``lrn_data[191:0]``, ``lrn_ready``, ``lrsp_valid``,
       ``lrsp_data[31:0]``, ``lrsp_ready``
     - 228
     - M5, x 18.7 to 67.5 um
   * - South
     - Fabric and port statistics block
     - ``hclk``, ``hresetn``, ``ahb_*``
     - 88
     - M5, x 16.8 to 67.5 um
   * - South
     - Chip test controller
     - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 50
     - M5, among the AHB pins

The SRAMs take the west and east edges outside the middle band, so header and
result pins lie only within the band. Every port has a buffer next to its pin,
and no port meets a register directly.

Port budgets
~~~~~~~~~~~~

The budgets are the specification's port delays as the block is signed off
with them. Each is the share of the cycle left to the outside, counted from
the mean clock arrival at the block's port registers (see `Clocks`_). The
reverse signal of a handshake takes the budget of its interface.

.. list-table:: Port delays, constraints/func.sdc at 5dbb015
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - Header
     - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 400 ps
     - 400 ps
   * - Result
     - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - 445 ps
     - 445 ps
   * - Learn request
     - ``lrn_valid``, ``lrn_data``, ``lrn_ready``
     - ``clk``
     - 355 ps
     - 355 ps
   * - Learn response
     - ``lrsp_valid``, ``lrsp_data``, ``lrsp_ready``
     - ``clk``
     - 355 ps
     - 355 ps
   * - AHB-Lite slave
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 2.0 ns
     - 2.0 ns
   * - Scan, ``func`` mode
     - ``scan_in``, ``scan_out`` (chain 23 on ``hclk``)
     - ``clk``
     - 400 ps
     - 400 ps

The minimum input and output delays are 0. The block's own sign-off drives
every input, clocks included, with a ``BUFx2_ASAP7_75t_R`` and loads every
output with 4 fF. The port registers of each clock lie close to their mean
arrival, so one latency per clock describes them.

.. list-table:: Port register skew at SS, 5dbb015, recorded sign-off run
   :header-rows: 1

   * - Clock
     - Port registers
     - Farthest from the mean arrival
     - Bound
   * - ``clk``
     - 594
     - 12.1 ps
     - 44.5 ps
   * - ``hclk``
     - 52
     - 0.3 ps
     - 200 ps

Clocks
------

.. list-table:: Clocks, constraints/func.sdc at 5dbb015, and B0 hold from eco/func.sdc
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Setup uncertainty
     - Hold uncertainty, A0 and B0
   * - ``clk``
     - West, within the band
     - 1.125 GHz (889 ps)
     - 27 ps
     - 5 ps and 10 ps
   * - ``hclk``
     - South
     - 250 MHz (4.0 ns)
     - 120 ps
     - 5 ps and 10 ps

The two clocks are asynchronous and may come from unrelated sources. Every
crossing inside the block goes through a two-stage synchronizer or carries
data held steady by a request and acknowledge handshake, so the chip needs no
timing relation between them. Both clocks enter as they are, and no divided
clock or clock phase crosses the boundary. ``clk`` must run while ``rst_n`` is
low, and ``hclk`` while ``hresetn`` is low. In functional
operation ``hclk`` must run at 200 MHz or more, the floor from which a core
reset during a core-domain transfer never gives a change with an ERROR or an
OKAY without a change ("Connection-ID matcher interface", section Resets).
``hclk`` may start after ``clk``. The core runs without it, and the AHB slave
is used only after a fabric reset given with ``hclk`` running.

The chip's clock tree must balance the block's clock pins against the
neighbours' flops by the latencies below. The sign-off figure is the mean
arrival at the registers and counts the input buffer of the block's own
sign-off. The Liberty figures are the shortest and longest clock tree paths of
the timing views, from the pin with a 0 ps transition, for a rising edge.

.. list-table:: Clock latency, 5dbb015, recorded sign-off run and the Liberty views of the same build
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at registers, sign-off
     - Liberty clock tree path, shortest and longest
   * - ``clk``
     - SS
     - 258.3 ps
     - 222.5 ps, 291.9 ps
   * - ``clk``
     - TT
     - 189.9 ps
     - 164.8 ps, 216.1 ps
   * - ``clk``
     - FF
     - 151.9 ps
     - 132.3 ps, 174.2 ps
   * - ``hclk``
     - SS
     - 73.5 ps
     - 44.7 ps, 48.0 ps
   * - ``hclk``
     - TT
     - 52.1 ps
     - 34.4 ps, 37.0 ps
   * - ``hclk``
     - FF
     - 40.4 ps
     - 28.6 ps, 30.7 ps

Constraints by mode
~~~~~~~~~~~~~~~~~~~

.. list-table:: Modes, constraints/ at 5dbb015
   :header-rows: 1

   * - Mode
     - Clocks
     - Inputs and outputs
     - Held values
   * - ``func``
     - ``clk`` at 889 ps and ``hclk`` at 4.0 ns
     - The port budgets above
     - ``scan_en`` and ``test_mode`` at 0
   * - ``scan_shift``
     - ``clk`` and ``hclk`` at 10 ns (100 MHz)
     - 2.0 ns both ways on every port
     - ``scan_en`` and ``test_mode`` at 1

In both modes a path between the two clocks is bounded to one core period
(889 ps) with no hold check, because it ends on a synchronizer or on data held
steady by the handshake. ``rst_n`` is bounded in the same way, because it is
asserted without regard to ``clk`` and its only load is the reset
synchronizer. Both modes are met at SS (0.63 V, 100 C) for setup and at SS
and FF for hold, with 5% OCV and a 10% derate on the SRAMs, which covers their
delays and their setup and hold checks (55 ps). The SRAM has only a
typical-corner view, so the slack of the paths into and out of the SRAMs is
an estimate.

.. list-table:: Slack, 5dbb015, recorded sign-off run
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, FF
     - Hold, SS
   * - ``func``
     - +23.0 ps
     - +5.6 ps
     - +19.3 ps
   * - ``scan_shift``
     - +606.5 ps
     - +5.6 ps
     - +19.3 ps

The worst setup path at SS runs from ``u_hash.out_probe`` into
``u_router.request_fingerprint``, between registers inside the block. The
worst hold path at FF runs from the input ``hdr_data[20]``, with its minimum
input delay of 0, into ``u_input.header_mask``. The worst path to an output
port leaves +66.6 ps of setup at SS and +60.2 ps of hold at FF.

Resets
------

The two resets are independent and may be asserted alone or together, in any
order. Neither resets the other domain.

.. list-table:: Resets, from "Connection-ID matcher interface", section Resets
   :header-rows: 1

   * - Reset
     - What it does alone
     - What it leaves
   * - ``rst_n`` low
     - Resets the whole core domain. Headers and learn requests in flight are
       dropped, results and responses not yet taken are lost, the counters,
       ``CLASS`` and ``CTRL`` return to 0. After the release the table clear
       runs with ``hdr_ready`` and ``lrn_ready`` low, until the 261st ``clk``
       edge after the core reset ends.
     - The fabric domain. Accesses to fabric registers go on, and core-domain
       accesses answer ERROR while ``STATUS.CORE_DOWN`` is set.
   * - ``hresetn`` low
     - Resets the AHB slave. ``ahb_hreadyout`` stays high and ``ahb_hresp``
       low during the reset, and a transfer in the first cycle after the
       release is taken. The first core-domain transfer after it waits about
       seven ``hclk`` cycles more. A core-domain write that the reset cuts
       short may or may not take effect.
     - The core domain, its table, counters and configuration

``rst_n`` may be asserted at any time without regard to ``clk``. It passes a
two-stage synchronizer, so it must stay low for at least two ``clk`` cycles,
and the core reset starts and ends two cycles after ``rst_n`` falls and rises.
``hresetn`` must be asserted and released on ``hclk`` edges, as AHB-Lite
requires, and is timed as an ``hclk`` input with the AHB budget. A core reset
empties the table and drops learn requests without a response, so the
handshake tracker must be reset with the matcher, or told of its reset by the
chip's reset controller, and then reload every entry.

Bring-up
~~~~~~~~

After both resets are released, software brings the block up in this order:

1. Wait until ``STATUS.CORE_DOWN`` reads 0. Until then a core-domain access
   answers ERROR.
2. Write the ``CLASS`` register of each class in use with its length and
   enable. Every class is disabled after the core reset, so headers sent
   before this step all miss.
3. Load the entries through the learn port. ``lrn_ready`` rises once the
   table clear that follows the core reset has ended.
4. Send headers.

The bank of a stored entry depends on the lengths and enables of all classes.
After any change to a ``CLASS`` register, software writes 1 to
``CTRL.TABLE_CLEAR``, waits until the bit reads 0 and loads the entries again.
Headers accepted between the ``CLASS`` write and the end of the reload may
miss.

Revisions
~~~~~~~~~

One driver serves every revision. It reads ``ID``, a fabric register that
answers at once even while the core is down, and takes the revision from bits
7:0. Bits 31:8 read 0x434944 on every revision.

.. list-table::
   :header-rows: 1

   * - ``ID`` bits 7:0
     - Revision
     - ``STORE_PEAK`` at 0x058
   * - 1
     - Base: A0, B0 and the 1.2 GHz grade
     - Not present, the address answers ERROR
   * - 2
     - A1, the metal revision of the 1.2 GHz grade, and B0 of the grade
     - Present
   * - 3
     - The 8k-entry derivative (see `The 8k-entry derivative`_)
     - Present

On the base, software can only sample ``STORE_USED`` and misses any peak
between two reads. On A1 and B0 of the grade it reads ``STORE_PEAK`` for the
highest occupancy of the overflow store since the last ``COUNT_CLEAR``, which
shows how close the table has come to failing inserts. A new interval is started by writing
``CTRL.COUNT_CLEAR``, which also zeroes the five counters.

Power
-----

The supply pins are the straps of the block's grid, four on M9 and twenty on
M8 for each of ``VDD`` and ``VSS``, over the whole outline (5dbb015, LEF
view). Signal routing inside the block uses M2 to M7.

Static IR drop inside the block is held to 3% of 0.63 V on each rail (18.9
mV), counted from the M9 straps with ideal supplies. The drops of the levels
add, so the chip's grid must deliver the straps within the chip's own budget
less the block's share. The SRAMs are taken at 5 mW each, and their figures
rest on the SRAM's typical-only view, so the power and the drops below are
estimates.

.. list-table:: Power and IR drop, 5dbb015, recorded sign-off run
   :header-rows: 1

   * - Figure
     - Value
   * - Power, sustained workload (``+test=workload``) at TT
     - 84.4 mW, of which 66.2 mW in the SRAMs
   * - IR drop on ``VDD``
     - 5.18 mV (0.74% of the 0.70 V that the sign-off takes), at the SRAM of
       bank 4 (``u_bank[4].u_controller.u_sram.u_macro``)
   * - IR drop on ``VSS``
     - 6.24 mV (0.89%), at the same SRAM

Test
----

The block has full scan with clock gating. The clock gates take ``scan_en``
as their test enable, so every gate is open while the chains shift.
``test_mode`` is held high by the tester and low in functional operation, and
no logic reads it. No reset is bypassed in test. No flop has an asynchronous
reset, so the core reset is ordinary data in capture, and it comes from the
reset synchronizer's second stage, which is on a chain.

Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` and lies within one
clock domain. A load takes as many shift cycles as the longest chain, 398.

.. list-table:: Scan chains, 5dbb015, routed netlist, ``make check-capture``
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 21
     - ``clk``
     - 398
   * - 22
     - ``clk``
     - 388
   * - 23
     - ``hclk``
     - 54

Tester sequence
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Shift
     - Capture
   * - ``scan_en``
     - 1
     - 0
   * - ``test_mode``
     - 1
     - 1
   * - ``clk``, ``hclk``
     - Both at 100 MHz
     - One pulse of one clock, the other held low
   * - ``rst_n``
     - High
     - High. The core reset of the capture is the value loaded into
       ``u_reset_sync.u_sync.stage2`` (0 asserts it).
   * - ``hresetn``
     - High
     - An ordinary input: high for a functional capture, low to capture the
       fabric reset

Only one clock domain is captured at a time, because no hold check covers the
paths between the domains. For the same reason, the second stage of a
clock-domain synchronizer captures a known value only when its source in the
other domain holds the same value before and after the last shift edge. The
pattern must give the source that value, or the tester must mask the second
stage. The SRAMs are not on the chains and have no test logic of their own.
The flops that take SRAM read data in capture must be masked, and since
``scan_en`` reaches only the scan flops and the clock gates, the SRAMs can be
written while the chains shift, so their contents are lost in a test.

Flops off the chains
~~~~~~~~~~~~~~~~~~~~

The first stage of every synchronizer is left off the chains, so that no chain
passes through a flop that samples another domain or ``rst_n``. Each is seen
through its second stage in capture.

.. list-table:: Flops off the chains, ``make list-unscanned`` on 5dbb015, routed
   :header-rows: 1

   * - Instance
     - Cell
     - Clock
     - Seen in capture through
   * - ``u_reset_sync.u_sync.stage1$_DFF_P_``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``clk``
     - ``u_reset_sync.u_sync.stage2``, with ``rst_n`` low from before the
       last shift through the capture
   * - ``u_control.u_csr.u_request_sync.stage1$_DFF_P_``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``clk``
     - ``u_control.u_csr.u_request_sync.stage2``, source
       ``u_control.u_ahb.request``
   * - ``u_control.u_ahb.u_acknowledge_sync.stage1$_DFF_P_``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``hclk``
     - ``u_control.u_ahb.u_acknowledge_sync.stage2``, source
       ``u_control.u_csr.acknowledge``
   * - ``u_control.u_ahb.u_core_down_sync.stage1$_DFF_P_``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``hclk``
     - ``u_control.u_ahb.u_core_down_sync.stage2``, source
       ``u_control.u_csr.core_down``

These are 4 of the 9,202 flops of the routed design. ``make list-unscanned``
finds them from the routed netlist and the chain list, and fails when a flop
other than a synchronizer's first stage is off the chains.

Scan runs
~~~~~~~~~

The capture bench (``tests/scan/cid_matcher_capture_tb.sv``) loads every
chain, gives one capture clock with ``scan_en`` low, unloads every chain and
compares the result in five patterns: a core capture with the core reset
loaded, a core capture out of reset, one with ``rst_n`` low, a fabric capture
with ``hresetn`` high and one with it low. It checks the reset synchronizer,
the three clock-domain synchronizers, the core status, handshake, counter and
class registers beside them, every fabric flop, and every flop of the domain
that is not clocked.

.. list-table:: Scan runs on the build of 5dbb015
   :header-rows: 1

   * - Command
     - Design
     - Result
   * - ``make check-capture CAPTURE_NETLIST=$(RESULTS_DIR)/6_final.v``
     - Routed
     - PASS, 18,974 flops compared
   * - ``make check-capture-selftest CAPTURE_NETLIST=$(RESULTS_DIR)/6_final.v``
     - Routed, with the data input of ``u_reset_sync.u_sync.stage2`` tied low
     - The bench fails as it must (2 flops wrong)
   * - ``make check-scan``
     - Placed
     - PASS, 24 chains shifted
   * - ``make list-unscanned``
     - Routed
     - 4 flops off the chains, all synchronizer first stages
   * - ``make list-unscanned-selftest``
     - Routed, a chain list with one flop dropped
     - The list fails as it must

No capture pattern showed a fault, so the design was not changed for test.

Steppings
---------

B0 is a timing ECO on A0's routed database. It raises the hold margin and
tightens the transition limit, and changes nothing that chip integration
places or connects.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Hold uncertainty, both clocks
     - 5 ps
     - 10 ps
   * - Max transition on data nets
     - 120 ps
     - 90 ps
   * - Database
     - Built by the flow from the RTL
     - A0's routed database with buffers added and cells resized, and no cell
       of A0 moved
   * - Function, pins, outline, clock tree, SRAMs
     - Reference
     - Same as A0
   * - Constraints
     - ``constraints/``
     - A0's, with the two limits above changed (``eco/``)

A floorplan made with A0's LEF therefore serves B0. The timing views,
netlist and parasitics differ, so a chip built with B0 must be timed with
B0's views. The results elsewhere in these notes are A0's. B0's recorded
sign-off run on the same build (SIGNOFF PASS) gives:

.. list-table:: B0 against A0, recorded sign-off runs of 5dbb015 (power and IR drop are estimates)
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup slack at SS
     - +23.0 ps
     - +22.8 ps
   * - Hold slack at FF, with the stepping's own uncertainty
     - +5.6 ps (5 ps)
     - +2.3 ps (10 ps)
   * - Worst transition on data nets at SS
     - 115.0 ps
     - 84.8 ps
   * - Standard cells changed against A0
     -
     - 20 added, 3 resized, 0 moved (0.033%)
   * - Clock latency at the registers (mean at SS), port register skew
     - 258.3 ps, 12.1 ps
     - 258.3 ps, 12.1 ps
   * - Power, static IR drop
     - 84.4 mW, 0.89%
     - 84.4 mW, 0.89%

The 1.2 GHz grade
-----------------

The 1.2 GHz grade, ``cid_matcher_1200``, is the same RTL laid out anew for a
core clock of 833 ps. It fits the slot of A0: the outline, the SRAM places
and orientations, and every pin's place, layer and order are A0's, and its
LEF has A0's size and pin shapes, so a floorplan made with A0's LEF serves
the grade. Its timing views, netlist, parasitics and GDS are its own, and a
chip that uses the grade must be timed with them.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - 1.2 GHz grade
   * - ``clk`` period
     - 889 ps
     - 833 ps
   * - Hold uncertainty, every clock and mode
     - 5 ps
     - 10 ps
   * - Max transition on data nets
     - 120 ps
     - 90 ps
   * - Clock crossings and ``rst_n``, bound
     - 889 ps
     - 833 ps
   * - Port budgets
     - Header 400 ps, result 445 ps, learn 355 ps, AHB 2.0 ns
     - The same in ps
   * - Database
     - Built by the flow from the RTL
     - Built by the flow from the RTL, synthesized against 833 ps, with the
       outline and pins of A0
   * - Constraints
     - ``constraints/``
     - ``constraints/cid_matcher_1200/``
   * - Build folder and views
     - ``build/cid_matcher/``
     - ``build/cid_matcher_1200/``, written by ``make grade-views``

Every figure of the grade below comes from its whole sign-off run recorded on
the build of commit 5dbb015 (``SIGNOFF PASS``, 29 checks, figures in
``runs/signoff.csv``), and the SRAM clock advance from the grade's clock check
(``make grade-check-clocks``) on the same build.

.. list-table:: The grade against A0, recorded sign-off runs of 5dbb015 (power and IR drop are estimates)
   :header-rows: 1

   * - Figure
     - A0
     - 1.2 GHz grade
   * - Setup slack at SS
     - +23.0 ps
     - +25.6 ps
   * - Hold slack at FF, with the design's own uncertainty
     - +5.6 ps (5 ps)
     - +8.7 ps (10 ps)
   * - Worst transition at SS
     - 115.0 ps, on a data net
     - 73.8 ps, on a gated clock net
   * - Clock latency at the registers (mean at SS), port register skew
     - 258.3 ps, 12.1 ps
     - 260.5 ps, 36.2 ps
   * - SRAM clock pins ahead of their launch registers
     - 22.0 to 25.0 ps at FF, 46.6 to 55.3 ps at SS
     - 18.1 to 23.2 ps at FF, 44.1 to 53.4 ps at SS
   * - Standard cells, SLVT share
     - 69,093, 7.9%
     - 76,835, 11.4%
   * - Power, static IR drop
     - 84.4 mW, 0.89%
     - 91.1 mW, 0.97% with 5.4 mW taken for each SRAM
   * - Rate at five classes
     - 545.6 Mpps
     - 582.0 Mpps (0.485 headers per cycle)

B0 of the 1.2 GHz grade
-----------------------

B0 of the 1.2 GHz grade, ``cid_matcher_1200_b0``, is the grade's next
base-layer tape-out. It has A1's function and registers and stops each
SRAM's clock in the cycles in which the SRAM is not accessed. It is laid out
anew from synthesis in the grade's slot with the grade's constraints, so the
outline, the SRAM places and every pin's place, layer and order are those of
A0 and the grade, and a floorplan made with A0's LEF serves it. Its timing
views, netlist, parasitics and GDS are its own, built in
``build/cid_matcher_1200_b0/``, and a chip that uses it must be timed with
them. Its recorded sign-off run (commit e8d611c) meets every limit of the
grade and leaves its own area goal open, so it is not signed off (see the
README). The grade's figures below come from the build of commit 5dbb015.
The power that the chip's budget needs is that over the sustained traffic,
which the project's own run (``make breakdown-power`` on the same builds)
gives as an estimate, since the SRAM has a typical view only:

.. list-table::
   :header-rows: 1

   * - Power at TT, estimate
     - Grade with spares
     - B0 of the grade
   * - Whole workload run, as the sign-off measures it
     - 91.1 mW
     - 72.9 mW
   * - Sustained traffic alone, 0.49 headers a cycle at 1.2 GHz
     - 100.1 mW
     - 88.7 mW
   * - Static IR drop
     - 0.97%
     - 0.70%

.. list-table::
   :header-rows: 1

   * - Item
     - A1 of the grade
     - B0 of the grade
   * - Masks
     - The grade's base layers, with metal and via layers changed
     - New base layers
   * - ``ID``, registers, function
     - 0x4349_4402, ``STORE_PEAK`` at 0x058
     - The same
   * - Ports, pins, outline, clocks, port budgets
     - The grade's
     - The grade's
   * - SRAM clock
     - Every ``clk`` edge
     - The edges at which the bank reads or writes its SRAM, and every edge
       in scan shift
   * - Database
     - The grade's routed database with spare cells connected
     - Built by the flow from the released RTL with A1's change and the SRAM
       clock gates

``ID`` and the registers of B0 of the grade are A1's, as specified for A1 in
"Connection-ID matcher interface", sections Revisions and Registers, so one
driver serves both and software cannot tell them apart through the block.
They are told apart at chip level. A chip carries B0 of the grade only on
base layers of its own, so the chip's own identification gives the
stepping, and in the chip's database the block is the level
``cid_matcher_1200_b0`` with its own views.

The clock gates lie inside the block and change nothing at its ports. Each
SRAM's clock is enabled by the bank's own access register, which also drives
the SRAM's ``ce_in``, and the read data held between accesses is never used.
The design keeps the SRAM clock ahead of the registers that launch into the
SRAM within the same bounds as the grade (see "Connection-ID matcher plan",
section B0 of the 1.2 GHz grade). The project's clock check on the build of
e8d611c reads the SRAM clocks 20.1 to 36.9 ps ahead at FF and 54.3 to
73.1 ps ahead at SS.

The test modes and the tester sequence are those of the other steppings (see
`Test`_). The gates take ``scan_en`` as their test enable, so every SRAM is
clocked on every shift edge, as on the other steppings, and its contents are
lost in a test in the same way. In capture a bank's SRAM is clocked only when
the shift has loaded its access register with 1.

The 8k-entry derivative
-----------------------

The 8k-entry derivative, ``cid_matcher_8k``, holds 8,192 entries in
four-entry buckets in eight ``fakeram7_256x256`` SRAMs, with the function,
registers and clock gates of B0 of the grade otherwise. It is a new base-layer
tape-out for a chip whose port lane is sized to the block, and it has a slot
of its own:

.. list-table::
   :header-rows: 1

   * - Item
     - Released slot (A0 to B0 of the grade)
     - 8k-entry derivative
   * - Outline
     - 86.4 um by 432.0 um, 37,325 um2
     - 108.864 um by 544.320 um, 59,257 um2
   * - SRAMs
     - Eight of 16.72 um by 84 um
     - Eight of 33.25 um by 84 um, two columns at the west and east edges
   * - Middle band, where the west and east pins lie
     - y 170.4 to 261.4 um
     - y 170.4 to 373.7 um
   * - Spine, where the north and south pins lie
     - x 16.7 to 69.6 um
     - x 33.25 to 75.60 um
   * - Supply pins
     - Straps on M8 and M9 over the whole outline
     - Straps on M8 and M9 over the whole outline
   * - ``ID``
     - 0x4349_4401 or 0x4349_4402
     - 0x4349_4403

The derivative does not fit the released slot. Its SRAMs alone would take 60%
of it, and two SRAM columns of 33.25 um would leave a spine of 20 um. Its
outline follows the specification's floorplan rules, an aspect ratio of 5:1
and a starting utilization of 50% of its synthesized cells, spare groups and
SRAMs ("Connection-ID matcher plan", section Floorplan of the derivative). The
outline and the places above are read from the derivative's layout and LEF
view on the build of 5dbb015, and the outline is held as a goal of the
block's sign-off.

.. list-table:: Pins of the derivative by edge
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layer and span
   * - West
     - Header source
     - ``clk``, ``rst_n``, ``hdr_valid``, ``hdr_data[191:0]``, ``hdr_ready``
     - 196
     - M4, y 171.5 to 272.9 um
   * - East
     - Result sink
     - ``res_valid``, ``res_data[39:0]``, ``res_ready``
     - 42
     - M4, y 218.4 to 259.3 um
   * - North
     - Handshake tracker
     - ``lrn_valid``, ``lrn_data[191:0]``, ``lrn_ready``, ``lrsp_valid``,
       ``lrsp_data[31:0]``, ``lrsp_ready``
     - 228
     - M5, x 35.3 to 73.6 um
   * - South
     - Fabric, port statistics block and chip test controller
     - ``hclk``, ``hresetn``, ``ahb_*``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 138
     - M5, x 33.3 to 73.6 um

The clocks, modes, port budgets in ps, hold uncertainty and transition limit
are those of the 1.2 GHz grade, with the constraints in
``constraints/cid_matcher_8k/``. ``make derivative-views`` writes the views
into ``build/cid_matcher_8k/views/``, and a chip that uses the derivative must
be timed with them. The test modes and the tester sequence are those of the
other steppings.

For the chip's IR drop budget each SRAM is taken at 10.8 mW at 1.2 GHz, 86.4
mW for the eight, against the block's own 3% on each rail. Its recorded
sign-off run on the build of 5dbb015 gives 112.1 mW over the workload at TT
and a static IR drop of 0.84%. These figures rest on the kit's typical-only
SRAM views and are estimates.

Software reads revision 3 in ``ID`` bits 7:0. The registers are A1's, so one
driver serves the derivative, and the learn response's ``slot`` field runs
from 0 to 3 within a bucket. The table holds about 6,000 entries before the
first ``FULL`` (median of the capacity model at five classes, 5,663 at the
lowest), against about 2,200 on the released steppings, and ``FULL`` can come
at any count.

Hand-off views
--------------

``make views`` writes the views of A0 into ``build/cid_matcher/views/`` and,
once B0's ECO or its routed GDS is in place, those of B0 into
``build/cid_matcher_b0/views/``. ``make grade-views`` writes those of the
1.2 GHz grade into ``build/cid_matcher_1200/views/``, from its own
constraints. The views of a stepping are written again
only when its routed database, netlist, parasitics, GDS, constraints or the
view script change, and the target fails when a view is missing or empty.
Each Liberty corner is written in a session of its own, from constraints
without the input driving cell, which would otherwise count into every arc.
With several corners loaded, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the chip, so every build of
the views, and ``make check-views`` for all six steppings, checks that each
delay arc falls from SS to TT to FF. On the views of the build of 5dbb015
each model has 528 delay arcs, and the FF delay is 0.49 to 0.64 of the SS one.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cid_matcher.gds``
     - Layout with the SRAM and standard-cell layouts merged
   * - ``cid_matcher.lef``
     - Outline, pins, supply straps and routing obstructions
   * - ``cid_matcher_ss.lib``, ``cid_matcher_tt.lib``, ``cid_matcher_ff.lib``
     - Timing model at each corner, with the clock tree paths to the port
       registers
   * - ``cid_matcher.v``
     - Netlist of the routed block, with the scan chains stitched
   * - ``cid_matcher.spef``
     - Parasitics extracted from the routed block
   * - ``cid_matcher_func.sdc``, ``cid_matcher_scan_shift.sdc``
     - Constraints of each mode, as the timing model was written from them
   * - ``cid_matcher.odb``
     - Routed database

Setup at the chip is checked with the SS view and hold with the SS and FF
views. The
SRAM paths in the Liberty views rest on the SRAM's typical-only view, with
its delays and checks derated by 10%, and are estimates.

Known limitations
-----------------

* The timing model leaves out the path exceptions that are given with
  ``-to``, here the two clock-crossing bounds, so it can be tighter than the
  block's own sign-off on a path that one of them covers.
* The SDC views give the port delays against a port register's clock pin
  inside the block (the mean arrival). At the chip, where the block is a
  Liberty cell, the port budgets above apply instead.
* ``test_mode`` is read by nothing, and the SRAMs have no test logic, so the
  SRAM contents and the flops that take SRAM read data are not covered by scan.
* The four synchronizer first stages are not on the chains and are tested
  only through their second stages, under the pattern rules above.
* The capture bench compares the flops named above and the domain that is not
  clocked. The rest of the core domain's capture is not compared, and no
  automatic test pattern generation has been run.
* The IR drop and the SRAM timing rest on the SRAM's typical-only view.
