mxq_slice, third ECO: slew by threshold voltage
===============================================

``eco.tcl`` gained a last step: extract, read the slew of every pin at both corners, and give
the driver of each net over the limit the next faster threshold voltage of the same cell. On the
slice of ``mxq_slice-final-3`` it found the one driver and swapped it::

    [INFO FLW-0962] slew round 1: 1 drivers of nets over the limit
    [INFO FLW-0964] place8172: BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    [INFO FLW-0962] slew round 2: 0 drivers of nets over the limit

The final report then showed no slew miss, with setup and hold unchanged (+90.6 and +15.8 ps).
But the sign-off run failed where ``mxq_slice-final-3`` had passed::

    FAIL  lvs          6 of 7 items passed, 153 s
            fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 30.897 um, ...
    FAIL  routing      5 of 20 items passed, 785 s
            fail rules/Min_Area/M2: 13879 in .../routing/violations.txt: _00023_ at 25.245 117.261 um, ...
    FAIL  drc          2 of 7 items passed, 1217 s
    SIGNOFF FAIL mxq_slice (not signed off): 25 passed; failed: routing, drc, lvs; ...

The detailed route of the ECO repeated the earlier one marker for marker, so the damage came
after it. The step extracted parasitics and then wrote the database in the same session, and
extraction rewrites the wires that it reads. The extraction now runs in a session of its own
that only lists the drivers, and a fresh session on the written database swaps them
(``eco_slew.tcl``), in ``mxq_slice-final-4``.
