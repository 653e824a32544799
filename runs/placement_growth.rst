Cells added by the layout of A0
===============================

The routed A0 at five classes has 68,284 standard cells against the 50,899
that synthesis gives. The figures below come from a build of commit 1f5c5a1
(``make gds``), whose synthesized netlist, placement and routed cell list are
those of the recorded run. Placement adds 15,366 cells, the clock tree step
1,132 and routing 887. The final step adds only taps and fill.

How it was counted
------------------

``scripts/dump_cells.tcl`` lists every cell with its master, place and pins,
from ``synth.v`` and from ``3_place.odb``, ``4_cts.odb`` and ``5_route.odb``
(run in the layout tool, ``$(LAYOUT)`` of the tools include, with
``DUMP_NETLIST`` or ``DUMP_DB`` and ``DUMP_OUT`` set).
``scripts/place_steps.tcl`` repeats the commands of ``flow/place.tcl`` on
``2_2_scan.odb`` with 4 threads and writes the cell list after every step,
and the slew, load, fanout and span of every net before the first transition
repair. The repeat ended with the same cells and masters as the flow's
``3_place.odb`` and the same counts in its log. ``scripts/count_added_cells.py``
compares the lists by instance name::

   python3 scripts/count_added_cells.py a0_synth.dump a0_3_place.dump --steps steps \
       --later a0_4_cts.dump a0_5_route.dump --repair a0_3_repair_design.dump \
       steps/3_before_repair_design.nets

A cell counts as resized when its master changed within the step, and as a
threshold swap when only the threshold suffix changed. A buffer or inverter is
charged to the net of the synthesized driver that its tree hangs from.

By step
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Resized
     - Threshold swap only
     - Cells after
   * - Synthesis
     -
     -
     -
     -
     - 50,899
   * - Port buffers
     - 554
     - 0
     - 0
     - 0
     - 51,453
   * - Transition repair after timing-driven placement
     - 9,510 buffers
     - 0
     - 1,899
     - 605
     - 60,963
   * - Setup repair
     - 1,387 buffers, 6,335 inverters, 848 logic cells
     - 3,273
     - 21,067
     - 5,613
     - 66,260
   * - Second transition repair
     - 5 buffers
     - 0
     - 40
     - 2
     - 66,265
   * - Clock tree step
     - 613 clock buffers, 172 SRAM launch buffers, 209 hold buffers, 49
       buffers of the transition repair, 1,138 cells of rebuilt logic
     - 1,049
     - 3,338
     - 3,087
     - 67,397
   * - Global routing repairs
     - 835 hold buffers, 52 buffers of the transition repair
     - 0
     - 111
     - 43
     - 68,284

The setup repair removed 1,890 of the first repair's buffers and 251 of the
port buffers, so the placed design holds 7,625 transition repair buffers,
7,637 setup repair buffers and inverters, 933 cells of rebuilt logic and 303
port buffers. Of the synthesized cells, 1,132 were removed.

The synthesized netlist holds the scan flops already. The scan swap step
changes the master of its 9,198 flops, which the table leaves out.

By kind of net
--------------

These are the 15,650 buffers and inverters in ``3_place.odb``, charged to
their synthesized net. The rest of each row is inverters of rebuilt logic.

.. list-table::
   :header-rows: 1

   * - Net
     - Nets
     - Added
     - Port buffers
     - Transition repair
     - Setup repair
   * - Fanout of 16 or more (selects, enables)
     - 1,024
     - 4,178
     - 0
     - 2,253
     - 1,923
   * - Fanout under 16, span under 100 um
     - 3,345
     - 4,838
     - 23
     - 2,737
     - 2,055
   * - Span of 100 um or more
     - 264
     - 2,065
     - 0
     - 805
     - 1,255
   * - Port nets
     - 522
     - 1,525
     - 278
     - 530
     - 716
   * - Learn write data into all eight SRAMs
     - 127
     - 1,517
     - 0
     - 583
     - 934
   * - ``scan_en``
     - 1
     - 1,082
     - 1
     - 650
     - 431
   * - Hash XOR trees
     - 85
     - 109
     - 0
     - 2
     - 103
   * - Core reset
     - 2
     - 70
     - 1
     - 4
     - 65

A further 266 hang from rebuilt logic or SRAM read data. By unit, the router
takes 3,257, the bank controllers 2,626, the ports 2,334, the resolver 1,853,
the hash unit 1,694, the learn engine 1,590 and the overflow store 1,572.

The nets with the most added cells are ``scan_en`` (1,082), the output of the
core reset synchronizer (69, 324 um), a learn engine net and an input stage
net of 6 and 5 loads spanning 165 and 216 um (40 and 38), and the learn write data
bits, each driving ``wd_in`` of all eight SRAMs over 417 um (21 to 26 each).

Why the first repair adds 9,510 buffers
---------------------------------------

The repair after timing-driven placement reported these lines::

   Found 4945 slew violations.
   Found 146 capacitance violations.
   Inserted 9510 buffers in 5084 nets.

No fanout limit is set, so transition drives it. Before the repair, 4,970 nets
were over 108 ps (the constraints' 120 ps less the 10% margin), 3,950 over
120 ps and 591 over the Liberty limit of 320 ps. Each of the repair's buffers
was charged to the net it was put on, with that net as it was before the
repair:

.. list-table::
   :header-rows: 1

   * - Net before the repair
     - Nets
     - Buffers
   * - Fanout of 16 or more
     - 1,366
     - 4,152
   * - Short net over 108 ps (weak driver)
     - 2,610
     - 2,680
   * - Span of 100 um or more
     - 350
     - 1,688
   * - Port nets
     - 322
     - 556
   * - Under 108 ps before the repair
     - 434
     - 434

Before the repair 3,037 short nets (under 16 loads and 100 um) were over
108 ps, with a median of 4 loads, 27 um and 8.1 fF. They are driven by x1
cells at SS, most of them ``SDFHx1`` flop outputs (1,408), ``FAx1`` (397) and
``INVx1`` (358), and 2,610 of them got buffers. The last row is the capacitance violations and the nets that the
repair's own buffers slowed.

The same repeat was run with only the first repair changed. With no margin
(120 ps) it inserted 9,497 buffers in 4,760 nets, and with the transition
limit at the Liberty's 320 ps it inserted 2,201 buffers in 1,232 nets. The
constraints' 120 ps limit is therefore what drives the count, about 7,300 of
the 9,510, while the margin takes only 13.

Four classes against five
-------------------------

At four classes (commit 9354b36, rebuilt) placement took 46,221 cells to
53,654: 553 port buffers, 6,839 transition repair buffers and 29 setup repair
buffers. At five classes the setup repair started from -391.9 ps at
``u_learn.window[147]`` (``reports/3_place_before_repair.rpt``) against
-262.7 ps at four, and added 7,702 buffers where four classes needed 29. That
is most of the difference in growth.

A 1.2 GHz layout
----------------

The transition limit is the specification's, and the period does not change
the first repair, so a 1.2 GHz layout of the same outline can expect about
9,500 buffers there again. Synthesis can take some of them by mapping
drivers of more than a few loads to x2 cells or stronger (the 2,680 buffers on
short nets), and the register nets of high fanout can be duplicated in the RTL
per bank or per column. The setup repair will grow with 56 ps less per cycle.
Its largest share follows the long learn paths and the learn write data along
the strip, so keeping the learn registers together (see the record of the
learn window path) reduces it.

Not checked
-----------

The net classes come from names and synthesized connectivity. A select or
enable is taken to be any net of 16 loads or more, and the hash XOR count
covers only trees hung from an XOR cell. The two trials stopped after the
first repair, so their setup repair and final counts are unknown. Nothing
was run at 1.2 GHz.
