mxq, ninth clock tree
=====================

The tree of ``mxq-cts-8`` on ``mxq-place-12``, with the trunk's non-default rule at double
spacing on every layer and double width on M6 and M7 only (``cts.tcl``), on 8 threads. The
balancing put 147 delay buffers ahead of the clock groups (165 in ``mxq-cts-8``) and brought
them to 524.8 to 558.8 ps. Hold repair ran to its end this time, without reaching its buffer
limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4834 hold buffers.

Report lines (``reports/asap7/mxq/base/cts_summary.txt``, placement estimate)::

    setup WNS 21.4 ps  TNS 0.0 ps  (slow corner)
    hold WNS -10.3 ps  TNS -505.2 ps  (fast corner, propagated clocks)
    limit violations: slew 59, capacitance 0
    clock insertion at SS, late: min 338.2  max 569.1  mean 541.1 ps  skew 230.8 ps  (10241 sinks)
    cells 67786  cell area 9092.4 um2  macro area 62942.5 um2  core 105559.2 um2  utilization 68.2% (cells and macros over the core)
    Vt mix: LVT 21212  RVT 40728  SLVT 5846 (8.6% SLVT)

==================  ==============  ==============
                    mxq-cts-8       mxq-cts-9
==================  ==============  ==============
setup WNS           +11.3 ps        +21.4 ps
hold WNS (FF)       -42.3 ps        -10.3 ps
hold TNS            -6.28 ns        -0.51 ns
hold buffers        6,581 (limit)   4,834
latest register     577.6 ps        569.1 ps
==================  ==============  ==============

We did not find why the hold repair ended so much better here. The trunk's narrower wires below
M6 change only the drops to its buffers, but the groups' spread after balancing (34 ps against
31 ps) and the scan hops between groups are much as before. The record of the global route that
follows says whether the gain holds on the global routes.
