SRAM clock at the clock tree
============================

The plan gives each SRAM clock pin an early arrival against the registers
that drive its inputs, so that the SRAM's 50 ps input hold is met with few
delay cells at FF. Three ways of building it were tried at the clock tree
stage, with the tree on ``clk`` built once and the SRAM pins handled after it.

A. SRAM on the tree net one level above its bank leaf
-----------------------------------------------------

The SRAM clock pins were disconnected before the tree and joined afterwards
to the net that feeds the leaf buffer of most of the bank's registers. That
net's driver sits where the tree branches, up to 150 um from the SRAM clock
pin at the far corner of the macro, and the long stub broke the slew limit:

.. code-block:: text

   u_bank[0].u_controller.u_sram.u_macro/clk  120.00  615.86 -495.86 (VIOLATED)
   u_bank[4].u_controller.u_sram.u_macro/clk  120.00  610.79 -490.79 (VIOLATED)
   network latency u_bank[2] ... u_macro/clk  98.45 min, u_bank[0] ... u_macro/clk 458.01 max

The slow edge made the SRAM clock 200 ps later than its registers, the
opposite of the plan.

B. A buffer of its own at each SRAM clock pin
---------------------------------------------

Each SRAM then got a BUFx4 beside its clock pin, fed from the nearest tree net
that drives leaf buffers (6 to 78 um away), or from the net two levels above
the bank leaf. The slew at the pins was met (64 ps), but the wire to the new
buffer slowed the branch, and the SRAMs were clocked at 246 to 284 ps at SS
against 210 to 235 ps for the registers. Hold at the SRAM inputs was met only
by hold buffers. A BUFx12f beside the feeding driver instead left 248 to 317 ps
of slew on the long wire.

C. The tree clocks the SRAM, the launch registers are delayed
-------------------------------------------------------------

The tree builder balances the SRAM clock pins with the registers when they
stay connected (234 to 250 ps at SS, 30 ps of slew). The registers that drive
any SRAM input are found from the SRAM pins' fan-in (208 registers: the
address and control registers of each bank and the learn write data, which
feeds every bank), and each group of them on one leaf net was put behind
clock buffers of its own with ``insert_buffer -load_pins``. With one BUFx4
the SRAM and its registers were clocked within 4 ps of each other at FF, and
the worst SRAM input hold slack was +16 ps. With two, in the committed flow:

.. code-block:: text

   130.95 ^ u_bank[5].u_controller.u_sram.u_macro/clk (fakeram_256x128)
   155.12 ^ u_bank[5].u_controller.access_row[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
    28.98   slack (MET)    hold, addr_in[3], FF, routed and extracted

.. list-table::
   :header-rows: 1

   * - Way
     - SRAM clock against its launch registers, FF
     - Worst SRAM input hold slack, FF
     - Worst SRAM clock slew
   * - A
     - about 200 ps later
     - met by hold buffers
     - 616 ps
   * - B
     - 10 to 50 ps later
     - met by hold buffers
     - 64 ps
   * - C, one buffer
     - 4 ps earlier
     - +16 ps
     - 33 ps
   * - C, two buffers
     - 24 ps earlier
     - +29 ps
     - 33 ps

Way C with two buffers is kept. The worst setup slack into an SRAM input is
+238 ps at SS, so the advance costs nothing there. The same 29 ps of hold
slack covers B0's 5 ps of extra uncertainty at the SRAM inputs without delay
cells.

Because the advance is made of cells, it grows with the corner: the
project's clock check on the routed design reads 28 to 39 ps at FF but 79 to
91 ps at SS, against the 60 ps that the cycle-5 budget allows. A trial with
LVT launch buffers (BUFx4_ASAP7_75t_L) gave 24 to 34 ps at FF and 63 to 73 ps
at SS, with routed WNS +27.6 ps and hold +8.9 ps. That is closer but still
over 60 ps at SS, and it has not been through sign-off, so the flow keeps the
RVT buffers and the SS advance stays an open item.
