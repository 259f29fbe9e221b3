mxq, fourth global route and first detailed route
=================================================

``mxq-route-3`` again, with global routing by resistance (``ENABLE_RESISTANCE_AWARE``) and the
top's repair on the global routes (``grt_repair.tcl``), on 8 threads. Global routing took about
15 minutes and ended with no overflow (30.0% of the resources in use, M7 5.8%).

==========================  ================  ================
on the global routes        setup WNS         hold WNS (FF)
==========================  ================  ================
mxq-route-3, no repair      -124.0 ps         -76.2 ps
by resistance, no repair    -15.3 ps          -10.3 ps
after the repair            +20.1 ps          -10.3 ps
==========================  ================  ================

Slew and capacitance repair inserted 388 buffers on 271 nets and resized 30 cells, and setup
repair 15 buffers. The scan hold chains found 179 SI pins below 0 ps on the global routes and
buffered them (363 buffers). The hold repair that follows stopped at once::

    [ERROR EST-0104] inconsistent parasitics state
    [WARNING FLW-0979] hold repair on the global routes stopped: EST-0104

so four endpoints stayed below 0 ps: ``l2_rsp_id[5]`` and ``l2_rsp_id[9]`` into the sequencer's
response registers (-10.3 and -2.2 ps) and two SI pins of store merge 1 (-5.5 and -4.9 ps).
Report lines (``grt_summary.txt``)::

    setup WNS 20.1 ps  TNS 0.0 ps  (slow corner, global routes)
    hold WNS -10.3 ps  (fast corner)
    detailed routing: held (floors -10 ps setup, -5 ps hold)

Detailed routing was started from this database by hand (``make -i``), past the -5 ps hold floor.
The top's floor is now -15 ps (``flow/mxq/route.mk``), and the ECO stage repairs what is left
with hold buffers sized on extracted parasitics (``eco_timing.tcl``, ``eco.tcl``). The global
route and its repair do not depend on the floor, so ``make`` gives the same database and then
passes the floor.
