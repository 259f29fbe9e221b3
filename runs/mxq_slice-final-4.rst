mxq_slice, fourth final database: signed off
============================================

The ECO stage of ``mxq_slice-final-3`` again, with the slew step split as ``mxq_slice-eco-3``
asks: ``eco.tcl`` writes the routed database, a session of its own extracts it and lists the
drivers of nets over the slew limit, and a fresh session swaps them. It found the same driver::

    [INFO FLW-0962] 1 drivers of nets over the slew limit
    [INFO FLW-0964] place8172: BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL

The final stage, the views (one corner a session) and the picture followed
(``make abstract-slice picture-slice``, 8 threads). Report lines (``final_summary.txt``)::

    setup WNS 90.6 ps  TNS 0.0 ps  (slow corner)
    hold WNS 15.8 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 0, capacitance 0
    cells 48542  cell area 5846.8 um2  macro area 2809.0 um2  core 15025.9 um2  utilization 57.6% (cells and macros over the core)
    Vt mix: LVT 10934  RVT 28452  SLVT 9156 (18.9% SLVT)
    detailed route: 0 violations in 5_4_eco_drc.rpt

The full sign-off run (``signoff run signoff/mxq_slice.toml -j 4``) passed::

    PASS  electrical   13 of 13 items passed, 478 s
    PASS  slack        36 of 36 items passed, 481 s
    PASS  routing      6 of 6 items passed, 759 s
    PASS  gatesim      24 of 24 items passed, 1333 s
    PASS  drc          3 of 3 items passed, 1341 s
    SIGNOFF PASS mxq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================  ===========  ===========  ===========
figure (sign-off)              final-2      final-3      final-4
=============================  ===========  ===========  ===========
setup slack                    +98.4 ps     +90.6 ps     +90.6 ps
hold slack                     +12.8 ps     +15.8 ps     +15.8 ps
slew pins over 320 ps          0            6            0
clock latency                  202 ps       204 ps       204 ps
clock skew                     25.5 ps      25.2 ps      25.2 ps
IR drop                        0.34%        0.34%        0.34%
power                          34.9 mW      34.9 mW      34.9 mW
wire                           361,690 um   363,671 um   363,671 um
verdict                        PASS         FAIL         PASS
=============================  ===========  ===========  ===========

The worst slew is now 319.2 ps at ``_55380_/B`` (FF), 0.8 ps inside the limit, so this net
stays the first to watch. The ECO stage's hold step, added after this run for the top (``eco_timing.tcl``), lists no hold
miss on this slice, so the committed flow gives the same database. Timing through the macros
rests on their typical-only view, so those figures are estimates.
