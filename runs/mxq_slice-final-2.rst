mxq_slice, second final database, views and sign-off
====================================================

The final stage on the slice of ``mxq_slice-eco-2``, then the views for the top
(``make abstract-slice``), the picture (``make picture-slice``) and two full runs of
``signoff run signoff/mxq_slice.toml -j 8 --record --out build/signoff/mxq_slice``.

Report lines (``final_summary.txt``, functional mode, extracted, one SPEF read for each
corner)::

    setup WNS 98.4 ps  TNS 0.0 ps  (slow corner)
    hold WNS 12.8 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 0, capacitance 0
    clock insertion at SS, late: min 208.2  max 236.3  mean 216.8 ps  skew 28.1 ps  (5429 sinks)
    macro clock pins at SS, late: 231.8, 236.3, 228.3, 235.2 ps
    cells 48167  cell area 5819.7 um2  macro area 2809.0 um2  core 15025.9 um2  utilization 57.4% (cells and macros over the core)
    Vt mix: LVT 10937  RVT 28077  SLVT 9153 (19.0% SLVT)
    detailed route: 0 violations in 5_4_eco_drc.rpt

The flow's own static drop on the grid fed at the M6 pins was 0.48% on VDD and 0.62% on VSS.
The worst setup path runs from ``bank_address_q[1]`` to the write data of a bank 0 macro, and
the worst hold path from ``lane_row_q[3]`` to the same macro's ``addr_in[3]``.

The views were written one corner a session. The clock-to-output of ``acc_rdata[0]`` at the
smallest load is 432 ps (slow), 313 ps (typical) and 243 ps (fast), so each view keeps its own
corner. The LEF has the same size, obstructions and supply pins as the first build's, and
589 of the 1,326 signal pins are identical. The other 737 are the M3 pins of the north and
south edges, whose shapes are 38 nm long instead of 37 nm, because ``place_pin`` sizes a pin
1 nm longer than ``place_pins`` did. Each lies at the same place on the same track, with the
same width and outer edge, and reaches 1 nm further into the slice.

The first sign-off run passed every item of every check, but failed electrical, routing and
gatesim because their rows in ``signoff/pending`` no longer covered a miss. The rows were
removed, and the second run passed::

    PASS  electrical   13 of 13 items passed, 168 s
    PASS  slack        36 of 36 items passed, 171 s
    PASS  routing      6 of 6 items passed, 812 s
    PASS  gatesim      24 of 24 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 1046 s
    SIGNOFF PASS mxq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sign-off's own figures are setup slack 98.4 ps, hold slack 12.8 ps (FF, the macro address path
above; 29.0 ps at TT and 41.9 ps at SS), 34.9 mW and 361,690 um of wire. The worst slew is
301 ps at ``_55380_/B`` against the 320 ps limit. The gatesim check passes now that the top's
assertions wait for the reset pin.

=============================  ===========  ===========
figure (sign-off)              final-1      final-2
=============================  ===========  ===========
setup slack                    +61.4 ps     +98.4 ps
hold slack                     +0.4 ps      +12.8 ps
slew pins over 320 ps          44           0
ports without a buffer         3            0
routing markers                2            0
power                          34.6 mW      34.9 mW
wire                           342,150 um   361,690 um
cell area                      5,491 um2    5,820 um2
verdict                        FAIL         PASS
=============================  ===========  ===========

Still open: hold inside the block is 12.8 ps, so the 4 to 6 ps that flat timing loses leaves
about 7 ps at the top, which only the top's flat timing can confirm. DRC ran on 36 of the die's
169 windows, and timing through the macros rests on their typical-only view, so those figures
are estimates.
