SRAM setup and hold at 55 ps
============================

The plan takes the SRAM's figures from the kit's typical-only view, derated by
10% (section Stage budgets), and counts 55 ps of SRAM hold (section Clocking).
Up to release 1.5 the constraints of every stepping derated the SRAM cell
with ``set_timing_derate -cell_delay`` alone. That scales the SRAM's delay
arcs (clock to ``rd_out`` from 218.00 to 239.80 ps) but not its timing checks,
so every stepping was signed off with the library's 50 ps of setup and hold.

Fix
---

Commit 45e6dcd adds ``set_timing_derate -early 1.10 -cell_check`` and
``set_timing_derate -late 1.10 -cell_check`` on the SRAM cell in the
constraints of all three sets: ``fakeram_256x128`` for A0 and B0 and for the
grade, A1 and B0 of the grade, and ``fakeram7_256x256`` for the derivative.
The late factor scales the setup check and the early one the hold check, so
both read 55 ps. The check of bank 0's ``ce_in`` from
``u_bank[0].u_controller.access_valid``, in a timing report of A0:

.. code-block:: text

   before, release 1.5 layout and constraints
     50.00  202.69   library hold time     (FF)   slack 111.32
    -50.00 1054.63   library setup time    (SS)   slack 363.16
   after, layout and constraints of 5dbb015
     55.00  208.52   library hold time     (FF)   slack 105.82
    -55.00 1053.99   library setup time    (SS)   slack 360.86

Constraints are inputs of synthesis and of every layout stage, so all six
steppings were built again: A0, the grade, B0 of the grade and the derivative
from synthesis on, B0 as an ECO on the new A0, and A1 on the new grade. The
synthesized netlists of A0, the grade and B0 of the grade came out the same,
byte for byte, and the derivative's gained 23 cells (50,882). The released
layouts would have met the new checks as they were (table below), but a
release holds the layout that its committed constraints make.

SRAM path slack
---------------

``scripts/sram_paths.sh`` times each routed DEF in OpenROAD with parasitics
extracted as the sign-off extracts them, in the ``func`` mode, and gives the
worst slack into any SRAM input (setup at SS, hold at SS and FF) and from the
SRAM clock to the read data's registers (setup at SS). All figures are in ps
and rest on the SRAM's typical-only view, so they are estimates.

.. list-table:: Worst SRAM path slack in ps, release 1.5 layouts with their constraints (before) and the layouts of this change with theirs (after, B0 of the grade at commit e8d611c and the others at 5dbb015)
   :header-rows: 1

   * - Stepping
     - Input setup, SS
     - Input hold, SS
     - Input hold, FF
     - Read setup, SS
   * - A0
     - 151.55, 140.05
     - 81.43, 93.40
     - 14.74, 17.87
     - 102.70, 74.21
   * - B0
     - 151.46, 140.07
     - 76.43, 88.40
     - 9.74, 12.87
     - 102.69, 74.23
   * - Grade with spares
     - 93.10, 112.10
     - 82.61, 96.17
     - 12.23, 17.25
     - 101.32, 88.46
   * - A1
     - 95.92, 112.09
     - 82.61, 96.17
     - 12.23, 17.45
     - 97.35, 88.65
   * - B0 of the grade
     - 103.64, 85.07
     - 81.32, 87.61
     - 14.20, 14.59
     - 62.37, 76.06
   * - 8k derivative
     - 80.34, 61.72
     - 88.41, 130.41
     - 19.32, 35.82
     - 62.74, 55.33

On the released layouts the new constraints take exactly 5.00 ps from every
input setup and hold slack and leave the read setup as it was.

The layouts
-----------

``scripts/compare_layouts.py`` compares each routed DEF of release 1.5,
rebuilt at commit 3028a7b with its recorded MD5, with the new one. Standard
cells leave out fill, taps and decaps. Every SRAM stayed in its place.

.. list-table:: Routed layouts, release 1.5 (before) and this change (after)
   :header-rows: 1

   * - Stepping
     - Standard cells
     - Buffers and delay cells
     - Cells of both placed elsewhere
     - Wire length, um
     - Routed DEF MD5, after
   * - A0
     - 68,284, 69,093
     - 11,483, 12,552
     - 63,139 of 65,309
     - 792,839, 795,555
     - 037771f2dea5b7a8c0174dc21cd701e5
   * - B0
     - 68,294, 69,113
     - 11,493, 12,572
     - 63,139 of 65,309
     - 792,847, 795,607
     - c6ced7bd3d8d8cceac720a13d5397d65
   * - Grade with spares
     - 75,825, 76,835
     - 17,592, 17,689
     - 64,971 of 66,826
     - 734,515, 729,998
     - 25294bbfc1f8190c7d417604dc971533
   * - A1
     - the grade's
     - the grade's
     - the grade's
     - 737,323, 733,021
     - 14e44d04ed8e3e48b326a6a6f8bb73df
   * - B0 of the grade
     - 75,560, 76,005
     - 17,433, 18,103
     - 68,300 of 70,725
     - 734,229, 730,134
     - cf05acbea254f69b66e22626b9bdcd02
   * - 8k derivative
     - 80,792, 82,018
     - 21,416, 21,753
     - 65,057 of 65,066
     - 855,361, 873,350
     - 45f8af0cead11dd12832f964186c35a5

A1 on the new grade
-------------------

A1 is mapped on the spare cells of the grade's new layout (routed DEF MD5
25294bbfc1f8190c7d417604dc971533). With the plan of release 1.5, the sign-off
run of A1 on a clean clone of commit 74ed9e3 found 5 pins over the 90 ps
transition limit at SS, on two nets:

* ``_020261_``, an ``INVxp33`` of the base tapped by a spare inverter pair
  24 um away in group g06, because the free inverters of g05 and g07 were
  taken (185.8 ps at ``spare_g06_inv1/A``).
* ``a1_peak_021``, a spare ``INVx1`` in g25 that reaches the OAI21 of the
  high-water mark in g24, 18 um and about 5 fF away, with both buffers of g25
  taken by other nets (93.5 ps at ``spare_g24_oai0/B`` in an electrical
  check of a plan that had fixed the first net).

``eco/a1/violations.py`` lists both in ``eco/a1/buffered_nets.txt``. At commit
5dbb015 the plan gives the listed nets the buffers nearest to them before the
other nets take them, and a listed net of the base whose free inverters lie
beyond the tap reach (8 um) takes a nearer buffer instead of the inverter
pair. ``_020261_`` then runs through ``spare_g07_buf1`` and ``a1_peak_021``
through ``spare_g25_buf1``, and the net that had that buffer takes one in g22.
The sign-off's electrical check passed 13 of 13 items on that layout.

Two other plans were laid out and discarded on the flow's report of the worst
transitions: a span cost from 15 um for every net between cells of the change
moved cells in most groups and put pins in four groups over the limit, up to
130 ps, and holding ``a1_peak_021`` within the tap reach found no places
that met it (102 ps).

.. list-table:: A1, recorded sign-off runs of its release 1.5 layout (commit f8b3ce7) and of this one (commit 5dbb015)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - This layout
   * - Grade's routed DEF (MD5)
     - fde3bed5e605e58791a5e7ff22d40299
     - 25294bbfc1f8190c7d417604dc971533
   * - Spares used
     - 182: 127 logic, 33 drive-4 buffers, 16 inverters or joined NAND2 and NOR2 as buffers, 6 flops
     - 192: 127 logic, 35 drive-4 buffers, 24 inverters or joined NAND2 and NOR2 as buffers, 6 flops
   * - Cells added, removed, moved
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted, bound 410
     - 316
     - 272
   * - Setup at SS
     - +34.6 ps
     - +26.1 ps
   * - Hold, worse of SS and FF
     - +5.3 ps
     - +8.8 ps
   * - Worst transition at SS, limit 90 ps
     - 89.8 ps
     - 87.1 ps (``spare_g27_nand2/B``)
   * - Power at TT, workload
     - 90.71 mW
     - 91.03 mW
   * - Sign-off
     - PASS (29)
     - PASS (29)

``make a1-masks`` on this layout (routed DEF MD5
14e44d04ed8e3e48b326a6a6f8bb73df) compared 45 layers and found 12 changed,
M2 to M7 and V1 to V6, every other layer unchanged.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 14"`` on a clean clone of commit
5dbb015 rebuilt all six steppings and their views and ran each stepping's
whole sign-off run with ``--record`` in 122 minutes. The grade, A1, the
derivative, A0 and B0 ended ``SIGNOFF PASS``. B0 of the grade failed its
electrical check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 411 s
           fail slew/func/SS: 2 pins over; worst u_bank[0].u_controller.u_sram_gate.u_icg/CLK
           0.09389 ns (at most 0.09), u_bank[4].u_controller.u_sram_gate.u_icg/CLK 0.09249 ns

and its own clock check read bank 0's SRAM clock 14.8 ps ahead of its launch
registers at FF, against at least 15. The SRAM clock gates of banks 0, 4
and 5 had joined one branch of the tree (its buffer ``clkbuf_4_2__f_clk``, a
``BUFx12f``) one level above their leaf buffers, some 60 um from the gates of
banks 0 and 4. Sizing that buffer to ``BUFx24`` (commit 14b7741) brought the
gates' clock pins to 80.8 ps but also sped up the leaf buffers of the launch
registers, and the clock check then read 12.3 and 12.5 ps for banks 0 and 4.
From commit e8d611c, gates that share a branch get a ``BUFx12f`` of their own
beside the branch's buffer, fed from its input net (banks 0, 4 and 5 on one,
banks 2 and 6 on another). The recorded run of B0 of the grade at that commit,
on a clean clone, ended ``SIGNOFF OPEN`` (28 passed), open only on its
listed area goal (10,364 um2), and its own checks passed (``make
grade-b0-checks``, clock check 40 of 40). The grade's, A1's and the
derivative's routed DEFs, and A0's and B0's, are the same with and without
the new setting, byte for byte.

Two of A1's own self-tests failed in the run of 5dbb015 on a bad input that
they could no longer make: the base check's copy of the grade's DEF with one
cell moved moved none, because most cells of the new layout carry a
``SOURCE`` attribute that ``scripts/move_cells.py`` did not read (fixed at
6af88f5), and the equivalence self-test's AND2 to OR2 swap found no AND2 on a
learn response flop's data input (an AO22 to OA22 swap from 2399a02). With
both, ``make a1-checks`` passed on a clean clone of e8d611c.

.. list-table:: Recorded sign-off runs
   :header-rows: 1

   * - Stepping
     - Commit
     - Verdict (checks passed)
     - Setup, SS
     - Hold
     - Worst transition
   * - A0
     - 5dbb015
     - PASS (28)
     - +23.0 ps (+48.9 before)
     - +5.6 ps (+9.5)
     - 115.0 ps, limit 120
   * - B0
     - 5dbb015
     - PASS (29)
     - +22.8 ps (+48.9)
     - +2.3 ps (+4.5)
     - 84.8 ps
   * - Grade with spares
     - 5dbb015
     - PASS (29)
     - +25.6 ps (+34.4)
     - +8.7 ps (+8.3)
     - 73.8 ps
   * - A1
     - 5dbb015
     - PASS (29)
     - +26.1 ps (+34.6)
     - +8.8 ps (+5.3)
     - 87.1 ps
   * - B0 of the grade
     - e8d611c
     - OPEN (28), area goal
     - +20.2 ps (+30.4)
     - +8.6 ps (+9.0)
     - 75.3 ps
   * - 8k derivative
     - 5dbb015
     - PASS (28)
     - +25.8 ps (+31.7)
     - +9.2 ps (+7.8)
     - 85.0 ps

A0's setup slack fell from +48.9 to +23.0 ps and B0's hold from +4.5 to
+2.3 ps. A0's worst setup path, in the sign-off and the flow's report
alike, runs from ``u_hash.out_probe[2]`` to
``u_router.request_fingerprint[60]``, away from the SRAMs, whose worst input
setup slack is 140 ps, so the drop comes from the new placement rather than
from the SRAM checks. Both stay inside their limits.
A0 was laid out to leave B0 no data net over 90 ps, and 6 are over it now,
the worst 115.1 ps (``make b0-needs``); B0's ECO takes them under with 20
added cells and 3 resized, 0.033% of the instances.

Not checked
-----------

The SRAM's checks and arcs come from its typical-only view for every corner,
so the SRAM path figures above are estimates, as are power and IR drop. The
released layouts were timed under the new constraints with the project's own
OpenROAD session, not by a whole sign-off run. The masks of A1 were compared
with the grade's (``make a1-masks``) on the build of 5dbb015 in the working
tree, not on the clean clone. The A1 plans that were discarded were judged
on the flow's own transition report, which reads about 5% above the
sign-off's.
