First routes: pins on the grid straps
=====================================

The first detailed route stopped after six rounds with 44 violations, all of
them at the north and south edges:

.. code-block:: text

   violation type: Short
       srcs: net:lrn_data[58] net:VDD
       bbox = (49.9200, 423.0060) - (49.9320, 423.0900) on Layer M5
   violation type: Lef58EolKeepOut
       srcs: net:ahb_htrans[1] net:VSS
       bbox = (55.0200, -0.0230) - (55.0200, 0.0000) on Layer M5
   [WARNING DRT-9910] 44 violations are left after 6 rounds; this call does not close the route.

They were 17 end-of-line keep-outs, 13 spacing faults, 11 shorts and three
others. The learn, AHB and scan pins on those edges are M5 pins, and the
grid's M5 straps run to the same edges, because the core fills the die. The
pins were placed before the grid was built, so some of them lay on a strap or
beside it. The fill step after the route then stopped on DPL-0050, because
only RVT fill cells were listed and the rows also hold LVT and SLVT cells.

The pin placement now closes the stretch of the north and south edges under
each M5 strap pair, with 0.15 um on each side, and keeps these pins 1 um from
the SRAM columns. The fill list holds the fill cells of all three threshold
flavors. Global routing had no overflow in either run (48 to 81 gcell edges
lay over the adjusted capacity, all with free tracks).

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Detailed route rounds
     - Fill
   * - First route
     - 44
     - 6, not closed
     - failed (DPL-0050)
   * - Pins clear of the straps
     - 0
     - closed
     - placed
