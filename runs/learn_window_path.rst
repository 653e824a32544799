Learn window paths at four and five classes
===========================================

The learn engine loads ``u_learn.window`` from ``lrn_data`` when ``lrn_valid``
is taken in idle, and later masks it to the request length and to the
shortest enabled class length (``class_length``). Every window register is fed
by one multiplexer (an ``AO332`` cell), so the learn port's valid, its data
and the class length paths all end at that cell and the wire behind it.

The four-class layout was rebuilt from commit 9354b36 with ``make gds``
(8 threads, as recorded), and gave the recorded flow figures, setup +8.8 ps
and hold +9.9 ps. The five-class layout is the build of commit 1f5c5a1, the
same as the recorded A0. Both were timed with ``scripts/learn_path.tcl`` in
the layout tool, with both corners, the functional constraints and each
layout's own ``6_final.spef`` (``PATH_DB`` and ``PATH_SPEF`` set), and on
``3_place.odb`` and ``4_cts.odb`` with estimated wires. Slacks are at SS by
the flow's extraction, and the sign-off figures (+11.3 and +50.3 ps) are
those of the recorded runs.

Cause
-----

At four classes the worst learn path is not the class length path. It is the
learn port's valid into the window, ``lrn_valid`` to ``u_learn.window[65]``
at +8.8 ps, and the class length paths follow at +25.9 ps
(``class_length[3]`` to ``window[11]``). At five classes the class length
path is +45.3 ps (``class_length[9]`` to ``window[109]``) and the valid path
+46.4 ps. The 37.6 ps between the two valid paths lies at the endpoint:

.. code-block:: text

   four classes                                   five classes
   load_slew6188/Y (BUFx4f_ASAP7_75t_L)   870.1   load_slew8244/Y (BUFx6f_ASAP7_75t_SL)  925.4
   _058794_/Y (AO332x1_ASAP7_75t_R)  72.4 944.2   _089906_/Y (AO332x1_ASAP7_75t_SL) 38.2 965.1
   hold20171/Y (HB3xp67_ASAP7_75t_R) 82.1 1026.3  hold25479/Y (HB1xp67_ASAP7_75t_R) 31.2 996.3
   hold21648/Y (HB1xp67_ASAP7_75t_R) 39.4 1065.8  hold26109/Y (HB1xp67_ASAP7_75t_R) 31.5 1027.8
   slack 8.8                                      slack 46.4

The hold repair after global routing puts its buffers on the window D pins,
where the hold paths from the learn data pins (0 ps minimum input delay)
meet the setup paths from ``lrn_valid`` and ``class_length``. At four classes
146 of the 160 window registers got one to three hold buffers (204 HB1xp67,
12 HB2xp67 and 5 HB3xp67), and at five classes 77 got one or two (87
HB1xp67). The repair at global routing inserted 1,949 hold buffers in all at
four classes and 835 at five. After extraction the learn data hold paths keep
+47.7 ps at FF at four classes and +30.7 ps at five, 37.7 and 20.7 ps above
the repair's 10 ps target. The multiplexer is an RVT x1 cell at four classes.
Placement left every path into the window with +157 ps or more there, so no
setup repair had reason to change it.

At five classes the same paths are longer and yet faster before the
multiplexer. Placement put the ``class_length`` registers south of the band
beside the register block's length registers, about 250 um from the window
registers, and routed ``lrn_valid`` through logic in the band at y = 247 um.
Before its setup repair the class length path was the worst of the design
(-391.9 ps at ``window[147]``), so the repair rebuilt it and the valid path
with SLVT cells, inverter chains and an SDFHx2 SLVT launch flop. After
placement they kept +53.4 ps, and the hold buffers then took less from them.
The clocks do not explain the difference: the capture clock at the window
registers is the same in both, and the five-class launch reference is
9.2 ps later, which costs five classes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four classes, 9354b36
     - Five classes, 1f5c5a1
   * - Worst learn window path, slack
     - ``lrn_valid`` to ``window[65]``, +8.8 ps
     - ``class_length[9]`` to ``window[109]``, +45.3 ps
   * - Worst ``class_length`` to window path
     - +25.9 ps, ``class_length[3]`` to ``window[11]``
     - +45.3 ps
   * - Valid path: launch reference, pin to multiplexer input
     - 270.0 ps, 244.4 ps
     - 279.2 ps, 290.9 ps
   * - Valid path: multiplexer, hold buffers
     - 72.4 ps (AO332x1 RVT), 121.5 ps (two)
     - 38.2 ps (AO332x1 SLVT), 62.7 ps (two)
   * - Valid path: cells, routed length of the nets on it
     - 9, 159 um
     - 16, 432 um
   * - Class length path: launch clock, flop to output
     - 266.6 ps, 102.4 ps (SDFHx1 RVT)
     - 277.0 ps, 69.0 ps (SDFHx2 SLVT)
   * - Class length path: logic to multiplexer output, hold buffers, cells
     - 627.7 ps, 67.0 ps, 18
     - 627.5 ps, 58.7 ps, 25
   * - Capture clock at the window register (early)
     - 227.5 ps
     - 226.9 ps
   * - ``class_length`` registers, mean place
     - (56.3, 292.3) um, y 280 to 324 um
     - (42.8, 147.8) um, y 144 to 153 um
   * - Window registers, mean place
     - (49.2, 384.7) um
     - (36.5, 395.2) um
   * - Learn port pins
     - y = 423.0 um, x 18.7 to 65.7 um
     - y = 431.9 um, x 18.7 to 67.5 um
   * - Worst path into the window after placement, after the clock tree
     - +157.1 ps, +30.2 ps
     - +53.4 ps, +41.0 ps
   * - Window registers with hold buffers on D
     - 146 of 160 (221 cells)
     - 77 of 160 (87 cells)

For the grade
-------------

The margin of the learn window paths at five classes is not a property of
the floorplan. The window registers sit 30 to 50 um below the learn pins in
both layouts. The five-class margin came from a placement that happened to
stretch the class length path far enough for the setup repair to rebuild it,
and from fewer hold buffers on the window D pins. At 1.2 GHz the cycle is
56 ps shorter, more than the +45.3 and +46.4 ps that these paths keep at
1.125 GHz. A 1.2 GHz layout should keep the hold buffers for the learn data
pins off the shared D pins, for example with the window D nets marked don't
touch during the hold repair, so that the repair buffers the data branch
ahead of the multiplexer. Up to 121.5 ps at SS are at stake on these paths.

Not checked
-----------

The sign-off command was not run on the rebuilt four-class layout. Why the
hold repair at global routing inserted more than twice as many buffers at four
classes was not traced. The don't-touch remedy above was not tried, and no
picture of the learn cells was made.
