mxq, sixth global route
=======================

The global route of ``mxq-cts-9`` with the flow of ``mxq-route-4`` (by resistance, the top's own
repair), on 8 threads. Before it the scan hold chains found 20 SI pins below 0 ps (905 before
``mxq-route-4``) and buffered them with 41 buffers. Global routing ended with no overflow (29.9% of
the resources in use, M7 5.1%).

==========================  ================  ================
on the global routes        mxq-route-4       mxq-route-6
==========================  ================  ================
before the repair, setup    -15.3 ps          -12.0 ps
before the repair, hold     -10.3 ps          -11.1 ps
after the repair, setup     +20.1 ps          +20.2 ps
after the repair, hold      -10.3 ps          -7.2 ps
slew misses left            n/a               30
==========================  ================  ================

The repair inserted 381 buffers for slew and capacitance, resized 21 cells and added 7 buffers
for setup. The scan hold chains then buffered 78 SI pins (161 buffers), and hold repair
stopped again at once (EST-0104). One endpoint is left below 0 ps, the SI pin of
``u_dispatch.sync_done[2]`` (-7.2 ps), so detailed routing started under the -15 ps floor::

    setup WNS 20.2 ps  TNS 0.0 ps  (slow corner, global routes)
    hold WNS -7.2 ps  (fast corner)
    limit violations: slew 30, capacitance 0
    detailed routing: go (floors -10 ps setup, -15 ps hold)

The detailed route that follows tests the two changes for the markers of ``mxq-route-5``. It had
not ended when this record was written.
