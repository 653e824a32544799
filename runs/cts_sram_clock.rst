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

D. A tighter tree and SLVT launch buffers
-----------------------------------------

The clock check compares each SRAM clock pin with the mean clock arrival of
its 138 launch registers, and 128 of them are the learn write data registers
that every bank shares. That mean is nearly the same for every bank (308.3 to
308.8 ps at SS on the routed design below), so the spread of the advance over
the banks is the spread of the SRAM clock pins themselves. At a skew bound of
30 ps the tree clocked the SRAMs of banks 0 and 4 about 17 ps later than the
SRAM of bank 3, and since the difference lies in long wires it was as large at
FF as at SS. Without launch buffers, with estimated parasitics after the tree:

.. code-block:: text

   u_bank[0].u_controller.u_sram.u_macro  advance SS -12.6  FF -17.0
   u_bank[3].u_controller.u_sram.u_macro  advance SS  +5.9  FF  -0.9

A chain of cells then had to add at least 32 ps at FF for bank 0 and at most
54 ps at SS for bank 3. The chains tried give 1.8 to 2.6 times their FF delay
at SS, so no choice of cell could meet both.

The tree is now built with a skew bound of 20 ps, which placed the SRAM clock
pins within 8 ps of each other at SS and 10 ps at FF (-2.2 to +6.1 and -6.5 to
+3.1 ps without launch buffers). A bound of 10 ps gave the same tree. The chain
was then sized to sit in the middle of the window. Estimated after the tree at
the new bound:

.. list-table::
   :header-rows: 1

   * - Chain
     - Advance FF
     - Advance SS
   * - One RVT BUFx4
     - 12.3 to 21.9
     - 41.0 to 49.3
   * - Two LVT BUFx4
     - 22.7 to 32.4
     - 56.8 to 65.1
   * - Two SLVT BUFx2
     - 13.5 to 23.0
     - 37.4 to 45.7
   * - SLVT BUFx4, then SLVT BUFx2
     - 17.9 to 27.5
     - 44.7 to 53.0
   * - Two SLVT BUFx4
     - 20.3 to 29.9
     - 47.2 to 55.4

The SLVT chains grow least from FF to SS. Routing added up to 6 ps to the
advance at both corners, so the SLVT BUFx4 and BUFx2 chain came to 59.0 ps at
SS, and two SLVT BUFx2 are kept. The routed and extracted design, from the
project's clock check:

.. code-block:: text

   PASS clk skew slow: 57.7 ps over 8476 registers, at most 150
   PASS sram setup slow u_bank[0].u_controller.u_sram.u_macro: clock pin 52.2 ps ahead of its launch registers, at most 60
   PASS sram hold fast u_bank[3].u_controller.u_sram.u_macro: clock pin 19.6 ps ahead of its launch registers, at least 15
   22 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Tree skew bound, launch chain
     - Advance FF
     - Advance SS
     - WNS
     - Hold WNS
   * - 30 ps, two RVT BUFx4 (before)
     - 27.9 to 38.7
     - 79.3 to 91.0
     - +27.5
     - +8.6
   * - 30 ps, two LVT BUFx4 (trial)
     - 24 to 34
     - 63 to 73
     - +27.6
     - +8.9
   * - 20 ps, SLVT BUFx4 then BUFx2
     - 24.2 to 29.5
     - 48.5 to 59.0
     - +30.5
     - +10.0
   * - 20 ps, two SLVT BUFx2 (kept)
     - 19.6 to 25.2
     - 40.6 to 52.2
     - +8.8
     - +9.9

Slack is the flow's own after extraction. The tighter bound leaves the tree
builder less skew to spend on timing, and the worst setup path is now the
learn input to ``u_learn.window[65]`` at +8.8 ps, with the next at +19.8 ps.
The tree and launch chains add 84 um2 of cell area (8,755 against 8,671). The
sign-off command's slack, clocks, electrical and routing checks pass on this
design, with setup at +11.3 ps and hold at +9.5 ps. Its other checks were not
run on it.
The advance at SS is still above the 40 ps that the cycle-5 budget plans for,
within the check's 60 ps. The SRAM figures rest on its typical-only view and
are estimates.
