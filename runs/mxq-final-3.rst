mxq, third final: both ECO rounds with the clock wires kept, on the route of mxq-route-14
=======================================================================================

On the detailed route of ``mxq-route-14`` (the top built on a new machine with the flow of commit
f74f2c5, 8 threads; ``make picture-top``).

ECO stage, first round (``eco.tcl``, unchanged since mxq-final-2)
-----------------------------------------------------------------

On the extracted wires: setup -62.5 ps, hold -6.9 ps, 820 slew misses, and 2,410 with the kit's
320 ps limit on the slice inputs. Slew repair left one pin over the target (``wire24590``, a
BUFx16f with no stronger cell, 351.6 ps on its estimate), at setup -73.5 ps; setup repair reached
+20.5 ps; 182 hold buffers in chains and the resizer's repair took hold to +5.0 ps. In all 3,083
cells added and 351 resized; the detailed placement moved cells 46.9 um at the most (HPWL +3.1%).
65,274 signal nets lost their wires; the global route of them ended with 0 overflow (1,334,224
um). The detailed route took 64.4 minutes on 8 threads (18.6 GB at its peak; the same step took
44.7 minutes in mxq-final-2 on another machine), with 31,441 markers after its first pass, then
3,866, 2,004, 139, 17, 12, 12, and 11 in each of the last four. 1,227,246 um of wire, nothing on
M8 or M9.

The stage's report on the extracted wires (``eco_summary.txt``)::

    setup WNS -57.3 ps  TNS -585.0 ps  (slow corner)
    hold WNS 2.6 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 211, capacitance 0
    clock insertion at SS, late: min 367.9  max 592.5  mean 575.2 ps  (10241 sinks)
    cells 70437  cell area 10352.8 um2
    Vt mix: LVT 24272  RVT 39864  SLVT 6301 (8.9% SLVT)

The 11 markers (``5_4_eco_drc.rpt``) are all M2 and M3 spacing at the clock trunk's buffers, which
kept their wires from the route stage, where they had none: eight between a trunk net and a rail
of VDD or VSS (at y 129.34 um beside the root buffer and at y 139.87 to 140.17 um beside the
middle and east buffers), two between a trunk net and a signal (``clock_delay_866_out``, a store
merge's ``net25301``) and one between VDD and a signal (``net14735``) beside them. No marker lies
at a slice's side, where the route stage now blocks the strips. As in mxq-final-2, the full route
gives back about 75 ps of the repairs' setup (+20.5 ps on the estimate, -57.3 ps extracted).
