mxq_slice, third final database: the rebuild
=============================================

The slice rebuilt from its RTL on a new machine, with one change against ``mxq_slice-final-2``:
the south inputs (``eng_wdata``, ``eng_row_index``, ``eng_row_write``) take an input delay of
-30 ps for hold. They meet the top's ports directly, so the top cannot add hold delay on them,
and in ``mxq-route-1`` they missed hold by 12.5 ps at FF in the top's context. The slice now
holds that margin itself. ``make abstract-slice picture-slice`` ran every stage on 8 threads.

==================  ================  ================
stage               setup WNS         hold WNS
==================  ================  ================
placement           +176.2 ps         -32.3 ps (ideal)
clock tree          +163.9 ps         +19.7 ps
global route        +49.1 ps          +19.2 ps
final (extracted)   +90.6 ps          +15.8 ps
==================  ================  ================

Detailed routing ended with 0 markers. The final report showed six slew misses, and the full
sign-off run (``signoff run signoff/mxq_slice.toml -j 4``) passed every check but electrical::

    FAIL  electrical   11 of 13 items passed, 390 s
            fail slew/func/FF: 6 pins over; worst _55380_/B 0.3218 ns (at most 0.32), _55383_/B 0.3217 ns (at most 0.32)
            fail slew/shift/FF: 6 pins over; worst _55380_/B 0.3218 ns (at most 0.32), _55383_/B 0.3217 ns (at most 0.32)
    SIGNOFF FAIL mxq_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

All six pins hang on one net, ``net8171``, which ``place8172`` (``BUFx10_ASAP7_75t_L``) drives to
88 loads from ``put_column_p[0]``. The same pin read 301 ps in ``mxq_slice-final-2``. Sign-off's
other figures: setup +90.6 ps, hold +15.8 ps, clock latency 204 ps, skew 25.2 ps, IR drop
0.34%, 34.9 mW.

The fix is an ECO step that gives such a net's driver the next faster threshold voltage of the
same cell, which keeps every wire (``mxq_slice-eco-3``).
