mxq, twelfth placement: north-edge pins off the straps
======================================================

``mxq-place-11`` again, with the pin placer kept off the M5 straps on the north edge
(``pins.tcl`` hands ``place_pins`` an ``-exclude`` for each strap that reaches the edge, 0.15 um
either side). Of the 1,340 pins on the north edge, 145 stood within 0.1 um of an M5 strap in
``mxq-place-11``, where the first detailed route left 99 markers (``mxq-route-5``), and none do now::

    [INFO FLW-0948] 200 M5 straps kept free of north-edge pins

Timing at placement did not move (setup -62.3 ps, TNS -565.5 ps, hold -15.9 ps), and the
floorplan checker passes (``check_plan.py --level mxq``: 39 passed). The tree that follows keeps
the trunk's double width on M6 and M7 only (``cts.tcl``), for the 78 Rect Only markers of
``mxq-route-5``. Whether both changes clear their markers is for the next detailed route to show.
