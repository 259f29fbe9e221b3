mxq, third global route: no overflow, timing held
=================================================

The first global route with the lane ports in the channels, from ``mxq-cts-8`` on 8 threads.
Scan hold was buffered before it as in ``mxq-route-1`` (905 SI pins, 2,203 buffers). Global
routing ended with no overflow, the strip at 30.6% use and M7 at 5.7%::

    M4             1152534        494392           42.90%             0 /  0 /  0
    M6              723700        277119           38.29%             0 /  0 /  0
    M7             1192369         67617            5.67%             0 /  0 /  0
    Total          6820191       2089850           30.64%             0 /  0 /  0

Timing on the global routes held detailed routing back::

    setup WNS -124.0 ps  TNS -7480.0 ps  (slow corner, global routes)
    hold WNS -76.2 ps  (fast corner)
    limit violations: slew 858, capacitance 1
    detailed routing: held (floors -10 ps setup, -5 ps hold)

After the tree the estimate had read +11.3 ps and -42.3 ps. The worst setup paths cross the
strip: ``take_q[2]`` of store merge 3 to the write data of store merge 0 (-124.0 ps) and the
dispatch state into the queue entries' clock-gate enables (-118.1 ps). The worst hold paths are
again QN to SI hops between clock groups (-76.2 ps), which read about 35 ps worse on the
global routes than on the estimate that the scan hold buffers were sized from. The stock repair
at this stage is left out (``mxq-cts-6``), so nothing repaired them.

Two changes followed. A global route of the same database with ``-resistance_aware``, outside
the flow, read setup -31.4 ps (TNS -0.28 ns) and hold -21.0 ps, so the top now routes that way
(``ENABLE_RESISTANCE_AWARE``). And the top repairs on the global routes in a script of its own
(``grt_repair.tcl``): slew and capacitance, setup, the scan hold buffers again on the global
routes, then hold repair within 2% of the instances, each step legalized and routed
incrementally.
