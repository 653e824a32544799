A1: the overflow store's high-water mark in metal alone
=======================================================

A1 adds ``STORE_PEAK`` at 0x058 and the ``ID`` revision 2 to the grade with
spare cells, on its routed database and in metal and via layers only
(``make a1-gds``, stages in ``eco/a1/layout.mk``). The grade's rebuilt routed
DEF is checked first against the recorded MD5
fde3bed5e605e58791a5e7ff22d40299 (``make a1-base-check``). The figures below
are from the layout mapped at commit 6307b45, routed DEF MD5
35459ad9044ef2c6ebc3be521bb65317, and its recorded sign-off run
(``SIGNOFF PASS``, 29 passed, commit f8b3ce7 records it), unless a line
names another source. They are those of A1 on the grade's layout up
to release 1.5. From commit 5dbb015 A1 is mapped on the grade's layout with
the SRAM checks at 55 ps, and the run record "SRAM setup and hold at 55 ps",
section A1 on the new grade, gives that layout and its figures.

Method
------

The change is written as three parts of logic over nets of the base
(``eco/a1/change.sv``): the high-water mark beside the store's occupancy
register, the read of ``STORE_PEAK`` beside the register block's snapshot,
and the AHB slave's decode of word 22 and of the ``ID`` word. Each part is
synthesized onto the spare cells' types alone (NAND2, NOR2, AOI22, OAI21,
XOR2 and inverters of drive 1, buffers of drive 4), with constraints of its
own for the two parts in the core clock. ``eco/a1/bindings.txt`` ties each
port of a part to a pin of the grade: a register's QN, a port's strongest
input buffer, a gate of the base's own AHB decode, the next-state net that a
changed register had, or the D pin that the change takes over.
``eco/a1/plan.py`` places each cell on the nearest free spare of its type
within 30 um of its part's place, from the taken-over pins backwards, and
then improves the places while nets shorten. A NAND2 or NOR2 with joined
inputs, an XOR2 with one input tied high, or an AOI22 or OAI21 with tied
inputs stands in for a missing type, the constant coming from the group's
own tie cell. A net from a drive-1 spare is held to about 30 um and 5.5 fF; a
longer or heavier one gets a spare drive-4 buffer, and a base net whose
driver is weaker than drive 2 takes its new loads through a buffer or a
pair of spare inverters at its nearest pin.

Two choices keep the base's timing. The snapshot's next state is an AND-OR
gate a bit whose two terms are both 0 for word 22, so the peak is ORed into
the inputs of the term off the gate's critical path, and the register
block's slowest path is left as it was. An XOR of the peak at the snapshot's
D input, tried first, missed setup by up to 113 ps. The store's occupancy
bit 4 is read from a spare flop on that register's next state, a copy that
carries none of the base's load, because its own QN rose to 96 ps with the
change's loads.

``eco/a1/connect.tcl`` reconnects only spare pins and the taken-over pins on
the grade's routed DEF. ``eco/a1/route.tcl`` then holds every other net's
wires as special wiring and routes the changed nets alone. Where held wires
shut in a spare pin (DRT-0073) or the route leaves a violation, the held nets
within 0.2 um of it are released and routed again. ``eco/a1/splice.py`` puts
the routed nets back into the reconnected DEF, whose other wires are those
of the grade, line for line.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Grade with spares
     - A1
   * - Cells added, removed, moved, resized
     - (base)
     - 0, 0, 0, 0 (``frozen`` and goals)
   * - Frozen base layers, clock tree, ports, pins, pin order, outline,
       M8, V7, M9, V8
     - (base)
     - 0 changes each
   * - Nets rerouted
     - (base)
     - 316 (bound 410)
   * - Setup at SS, core clock
     - +34.4 ps
     - +34.6 ps
   * - Hold at FF
     - +8.3 ps
     - +5.3 ps
   * - Worst transition at SS
     - 69.2 ps
     - 89.8 ps (``spare_g24_oai1/A2``), limit 90
   * - Power at TT, workload
     - 90.72 mW
     - 90.71 mW
   * - Equivalence
     - ``equiv`` and ``rtl`` pass
     - ``equiv`` against the patched synthesis and ``rtl`` against the
       patched RTL pass; 68 of 28,908 points of ``rtl`` rest on random
       cycles, as for the grade

The hold slack fell from +8.3 to +5.3 ps on a scan input of the store
(``u_store.g_entry[4].stored_fingerprint[30]``), whose net was among those
released and routed again around a shut-in spare pin, not on a path of the
change.

The change's own figures, from the layout stage's report
(``reports/6_final_change.rpt``, the flow's extraction): worst setup slack at
the 64 flop inputs on its nets +104.4 ps at ``spare_g27_flop0/D`` (SS), worst
hold slack +36.4 ps at the same pin (FF), and worst transition on its nets
95.2 ps by the flow's extraction, which the sign-off reads as 89.8 ps.

Transition by the flow and by the sign-off
------------------------------------------

The two figures differ by 5.4 ps because of the capacitance that each
extraction gives the net ``a1_peak_020``. Its driver ``spare_g25_oai1``
(``OAI21x1_ASAP7_75t_R``, timed by both on the SS library
``asap7sc7p5t_OA_RVT_SS_nldm_211120``) has its slowest rise after a fall at
A2, and its loads are the A2 pins of ``spare_g24_oai1`` and
``spare_g25_oai0`` (1.52 fF). In one timing session with the sign-off's
libraries, layout and constraints, the flow's SPEF gives 95.18 ps at
``spare_g24_oai1/A2`` and the sign-off's 89.77 ps, so library, constraints
and timer play no part. The flow's parasitics of this net alone, put into the
sign-off's SPEF, give 94.71 ps, and 89.90 ps once that net's capacitance is
scaled to the sign-off's total (94.45 ps with only its resistance scaled).
The extra 0.36 fF thus accounts for about 4.8 ps, the resistance for 0.3 ps
and the driver's slower input, whose net the flow also reads heavier, for
the last 0.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``a1_peak_020``, SS
     - Flow (``6_final.spef``)
     - Sign-off (``parasitics/SS.spef``)
   * - Extraction, on the kit's rules
     - The layout tool's own, couplings grounded, via resistance estimated
       from the cut sizes (the technology LEF gives none)
     - OpenROAD's, couplings of 0.1 fF and more kept, cuts set to
       17.2 ohm (V1 to V3) and 11.8 ohm (V4, V5)
   * - Wire capacitance
     - 3.714 fF, all to ground
     - 3.355 fF (1.481 to ground, 1.873 coupling)
   * - Resistance, driver to ``spare_g24_oai1/A2`` (whole net)
     - 948 ohm (1,051)
     - 751 ohm (826)
   * - Driver's input slew, A2 falling
     - 62.8 ps
     - 59.4 ps
   * - Slew at the driver's Y and at ``spare_g24_oai1/A2``
     - 95.02 and 95.18 ps
     - 89.66 and 89.77 ps

The flow's extraction reads heavier across the design: over the 76,586
nets in both files it gives 7.4% more capacitance in total, and the median
net has 11% more capacitance and 35% more resistance. Grounding the couplings
is not the cause, since the layout tool's extraction with couplings kept gives
the net the same 3.714 fF. These figures come from OpenROAD timing sessions
on the release 1.2 build and a repeat of the flow's extraction, run by hand
outside make. Why the layout tool reads more capacitance from the same rules
was not traced further.

Spares used
-----------

182 of the grade's 1,082 spare cells in 21 of its 49 groups: 127 logic cells
of the change, 33 drive-4 buffers and 16 inverters or joined NAND2 and NOR2
as buffers, and 6 flops. The flops, all within 25 um of the register block's
``used`` register:

.. list-table::
   :header-rows: 1

   * - Spare
     - x, y (um)
     - Holds
   * - ``spare_g24_flop0``
     - 51.65, 171.58
     - peak bit 0
   * - ``spare_g24_flop1``
     - 53.27, 171.85
     - peak bit 1
   * - ``spare_g25_flop1``
     - 42.09, 177.25
     - peak bit 2
   * - ``spare_g27_flop1``
     - 44.31, 190.22
     - peak bit 3
   * - ``spare_g27_flop0``
     - 42.63, 189.67
     - peak bit 4
   * - ``spare_g25_flop0``
     - 41.77, 177.79
     - copy of the store's occupancy bit 4

By group: g00 7, g01 13, g02 14, g03 16, g04 4, g05 14, g06 1, g07 15, g09
16, g11 10, g13 2, g15 2, g17 2, g19 1, g20 2, g21 2, g23 8, g24 19, g25 19,
g27 14, g28 1. The longest net from a drive-1 spare spans 25.2 um, and the
longest from a drive-4 buffer 75.4 um (``count_clear`` on its way from the
register block to the high-water mark). The full list, each spare with its
place, the cell of the change that it stands for and its net's span, is the
plan report ``build/cid_matcher_1200_a1/8_1_plan.rpt``.

Attempts before this layout
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layout
     - Outcome
   * - One part, cells placed by their nets' centroid
     - Up to 98 buffers wanted, more than the groups near the change hold;
       transitions to 290 ps
   * - XOR of the peak at the snapshot's D input
     - Setup -113 ps on the register block's read path
   * - High-water mark beside the snapshot register, occupancy carried down
     - Setup -168 ps, its logic spread over five groups
   * - Buffers forced on every net measured over the limit
     - Transitions fell to 10 pins over, but buffers taken far from the
       high-water mark broke setup by 75 to 135 ps
   * - Ports read straight from their pins
     - The sign-off's ``port_buffers`` failed on 10 ports

Masks
-----

``make a1-masks`` compares the grade's GDS with A1's, flattened, by the XOR of
each layer's merged shapes and by the labels (commit a801a4c, on the layout
of 6307b45, 3 minutes 52 seconds at two threads). 45 layers were compared and
12 changed, all of them metal and via: M2 to M7 and V1 to V6. Every base
layer (well, fin, gate, gate cut, active, selects, local interconnect, V0,
threshold and boundary layers), M1 and its pins, V7, M8, V8, M9 and every
label are unchanged. V1 changed while M1 did not, so the reconnected pins
are reached on their existing M1 shapes. Its self-test sees a square added
on M3 as a change of M3 alone and one added on Active as a failure.

.. code-block:: text

   20/0 M2_drawing changed 9.1398      30/0 M3_drawing changed 30.0724
   40/0 M4_drawing changed 30.4899     50/0 M5_drawing changed 73.3501
   60/0 M6_drawing changed 20.6254     70/0 M7_drawing changed 57.0680
   21/0 V1 .. 65/0 V6 changed, 0.31 to 0.56 um2 each; all other layers same

Not checked
-----------

The change's timing was not checked
with the SRAMs' own timing views, which are typical only, as for every level.
