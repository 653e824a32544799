Connection-ID matcher integration notes
=======================================

The matcher is delivered as a hard block, ``cid_matcher``, one for each 400GbE
port. It is a strip of about 83 um by 415 um in the port lane, with the
handshake tracker to the north and the port statistics block to the south. The
outline is an estimate until RTL freeze, when it is derived from the
synthesized area (see "Connection-ID matcher plan", section Sizes). The
behavior at the ports and registers is specified in "Connection-ID matcher
interface".

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Clock
   * - West, within the middle band
     - Header source
     - ``clk``, ``rst_n``, ``hdr_valid``, ``hdr_data[191:0]``, ``hdr_ready``
     - ``clk``
   * - East, within the middle band
     - Result sink
     - ``res_valid``, ``res_data[39:0]``, ``res_ready``
     - ``clk``
   * - North
     - Handshake tracker
     - ``lrn_valid``, ``lrn_data[191:0]``, ``lrn_ready``, ``lrsp_valid``,
       ``lrsp_data[31:0]``, ``lrsp_ready``
     - ``clk``
   * - South
     - Fabric and port statistics block
     - ``hclk``, ``hresetn``, ``ahb_*``
     - ``hclk``
   * - South
     - Chip test controller
     - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - Shift clock

The SRAMs fill the west and east edges outside the middle band, so header and
result pins are placed only within the band. The pin counts and pitch on each
edge are given in "Connection-ID matcher plan", section Pins.

Port budgets
~~~~~~~~~~~~

Every input goes straight to a flop and every output comes straight from one,
except that ``hdr_ready`` and ``lrn_ready`` are also forced low during the
core reset and the table clear. Each budget below is the share of the cycle
that the block leaves to the outside, from the clock edge to the block's pin.
The reverse signal of a handshake takes the budget of its interface, because
the neighbour's flop and wire use the same share in both directions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - Header
     - ``hdr_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - Result
     - ``res_*``
     - ``clk``
     - 445 ps
     - 445 ps
   * - Learn request
     - ``lrn_*``
     - ``clk``
     - 355 ps
     - 355 ps
   * - Learn response
     - ``lrsp_*``
     - ``clk``
     - 355 ps
     - 355 ps
   * - AHB-Lite slave
     - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 2.0 ns
     - 2.0 ns

The minimum input and output delays are 0. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs load 4 fF in the block's own sign-off. The
port registers see the block's clock insertion delay, which the chip's clock
tree must balance against the neighbours' flops. That delay is reported by
the block's Liberty view once its clock tree is built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Frequency
     - Setup uncertainty
     - Hold uncertainty, A0 and B0
   * - ``clk``
     - West, within the band
     - 1.125 GHz (0.889 ns)
     - 27 ps
     - 5 ps and 10 ps
   * - ``hclk``
     - South
     - 250 MHz (4.0 ns)
     - 120 ps
     - 5 ps and 10 ps

The two clocks are asynchronous and may come from unrelated sources. Every
crossing inside the block goes through a synchronizer or carries data held
steady by a request and acknowledge handshake, so the chip needs no timing
relation between them. Both clocks enter as they are, and no divided clock
or clock phase crosses the boundary. ``clk`` must run while ``rst_n`` is low,
and ``hclk`` while ``hresetn`` is low.

Resets
------

``rst_n`` resets the core domain. It may be asserted at any time without
regard to ``clk``, and is taken through a two-stage synchronizer. The
synchronizer samples it, so it must stay low for at least two ``clk`` cycles
to be seen. ``hresetn`` resets the AHB slave. It must be asserted and released
on ``hclk`` edges, as AHB-Lite requires, and is timed as an ``hclk`` input.
The two resets are independent and may be asserted alone or together, in any
order. What each does is given in "Connection-ID matcher interface", section
Resets.

A core reset empties the whole table. Learn requests in flight are dropped
without a response, so the handshake tracker must be reset with the matcher,
or told of its reset by the chip's reset controller, and then reload every
entry.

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

Changing the classes
~~~~~~~~~~~~~~~~~~~~

The bank of a stored entry depends on the lengths and enables of all classes.
After any change to a ``CLASS`` register, software writes 1 to
``CTRL.TABLE_CLEAR``, waits until the bit reads 0 and loads the entries again.
Headers accepted between the ``CLASS`` write and the end of the reload may
miss.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Inputs and outputs
     - Held values
   * - ``func``
     - ``clk`` at 0.889 ns and ``hclk`` at 4.0 ns, asynchronous groups
     - The port budgets above
     - ``scan_en`` and ``test_mode`` at 0
   * - ``scan_shift``
     - ``clk`` and ``hclk`` at 10 ns (100 MHz)
     - 2.0 ns both ways on ``scan_in``, ``scan_out`` and the other ports
     - ``scan_en`` and ``test_mode`` at 1

In ``func`` the scan ports are not timed, since the chains shift only in
``scan_shift``. In both modes a path between the two clocks is bounded to one
core period (889 ps) with no hold check, because every such path ends on a
synchronizer or on data held steady by the handshake. ``rst_n`` is bounded in
the same way, because it is asserted without regard to ``clk`` and its only
load is the reset synchronizer. Both modes are met at SS (0.63 V, 100 C) for
setup and at SS and FF for hold, with 5% OCV and a 10% derate on the SRAMs.
The constraints are handed off as an SDC view for each mode.

Power
-----

The block's supply pins are the straps of its grid on M8 and M9, which carry
VDD and VSS over the whole outline. Signal routing inside the block uses M1
to M7.

Static IR drop inside the block is held to 3% of 0.63 V on each rail, 18.9 mV,
counted from the straps. The drops of the levels add, so the chip's grid must
deliver the block's straps within the chip's own budget less these 3% on each
rail. The eight SRAMs take 5 mW each at full rate, 63 mA in all at 0.63 V.
This figure rests on the SRAM's typical-only view and is an estimate. The
logic's power comes from the activity of the sustained testbench run, which
has not yet been run.

Scan
----

The block has full scan with clock gating, in 24 chains from ``scan_in[n]`` to
``scan_out[n]``. Every chain lies within one clock domain. The ``hclk`` domain
takes one chain and the ``clk`` domain the other 23. Which chain numbers fall
in which domain is fixed at scan insertion, which lists every chain with its
clock and length. No chain is longer than 500 flops, so a load takes at most
500 shift cycles, 5 us at 100 MHz. The SRAMs are not on the chains.

The test controller holds ``test_mode`` high for the whole test and
``scan_en`` high during shift, which also opens every clock gate. Both clocks
run at 100 MHz during shift. In functional operation ``scan_en`` and
``test_mode`` are held low.

Hand-off views
--------------

The Makefile builds these views from the routed database of each revision, A0
and B0:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the block with the SRAM and standard cell layouts merged
   * - LEF
     - Outline, pins, supply straps and routing obstructions
   * - Liberty
     - Timing model of the block at SS and FF, with the clock insertion delay
       to the port registers
   * - Netlist
     - Verilog netlist of the routed block, with the scan chains stitched
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - Constraints for ``func`` and ``scan_shift``

The Liberty and SPEF views include the SRAMs, whose timing comes from the
kit's typical-only view derated by 10%, so their SRAM paths are estimates.
No view has been built yet.
