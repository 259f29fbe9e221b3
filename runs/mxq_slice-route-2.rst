mxq_slice, second route
=======================

The second run of ``make route-slice``, on the tree of ``mxq_slice-cts-3`` (hold repaired to
20 ps, macros 2.16 um apart, placement density 0.55, repairs 20% under the slew and
capacitance limits).

Global routing took 11 minutes and ended with no overflow. Its repair buffered 7 nets for slew,
resized 11 cells for setup and put in 116 hold buffers, and ``grt_report.tcl`` let detailed
routing start::

    M2   47.12%   M3   55.66%   M4   31.46%   M5   29.53%   M6    3.28%   (usage, no overflow)
    setup WNS 50.0 ps  TNS 0.0 ps  (slow corner, global routes)
    hold WNS 19.5 ps  (fast corner)
    limit violations: slew 0, capacitance 0
    detailed routing: go (floors -10 ps setup, -5 ps hold)

Detailed routing took 79 minutes on 8 threads (the first route took 1 h 48 min) and ended
clean. The markers fell in every pass, and the two M4 markers at the macro abutment of the
first route did not come back::

    [INFO DRT-0199]   Number of violations = 16823.    (pass 0)
    [INFO DRT-0199]   Number of violations = 2817.     (pass 1)
    [INFO DRT-0199]   Number of violations = 1950.     (pass 2)
    [INFO DRT-0199]   Number of violations = 31.       (pass 3)
    [INFO DRT-0199]   Number of violations = 0.        (pass 6)
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 361688 um.

The wire is 6% longer than in the first route (342,145 um), as the lower placement density
spread the datapath. M2 and M3 still carry most of it and M6 almost none.

The stage report (``route_summary.txt``) reads setup +351.4 ps and hold -22.2 ps with
0.14 to 0.16 ns of clock insertion. Those figures are wrong: ``report_stage.tcl`` extracts the
routed design into one extraction corner, which annotates neither timing corner, so the report
times the design without wires. A scratch session on the same database, which wrote the
extracted parasitics and read them for each corner, found 49,104 unannotated drivers the first
way and 465 (tie and port nets) the second, and read setup +98.3 ps and hold +12.9 ps (FF, at a
macro's ``addr_in[3]``). The final stage reads its SPEF for each corner and is not affected.

==================================  ===========  ===========  ===========
figure                              route-1      route-2      route-2
                                    detailed     global       detailed
                                    route        route        route
==================================  ===========  ===========  ===========
setup WNS, SS                       +61.4 ps     +50.0 ps     +98.3 ps
                                    (final)      (flow SDC)   (scratch)
hold WNS, FF                        +2.4 ps      +19.5 ps     +12.9 ps
                                    (final)      (flow SDC)   (scratch)
overflow                            0            0            n/a
router markers                      2            n/a          0
wire length                         342,145 um   443,807 um   361,688 um
                                                 (estimate)
detailed route time                 108 min      n/a          79 min
==================================  ===========  ===========  ===========

Not checked in this run: the extracted timing of the stage report (see above) and sign-off.
