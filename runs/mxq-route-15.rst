mxq, fifteenth route: tree and global route on the mended RTL
=============================================================

The tree and global route stages of the run that placed ``mxq-place-16`` (``make final-top``,
8 threads), with the scripts of the flow of ``mxq-final-6``.

The tree stage split 91 clock gates by place into 471 further copies (578 clock groups, which read
353.8 to 592.9 ps before the balance). 709 inputs that meet registers straight from their port
buffer took four hold buffers each. Hold repair found 7,311 endpoints and stopped at its buffer
limit (RSZ-0060) with 6,951 buffers, as in ``mxq-cts-12``.

Tree stage report lines (``cts_summary.txt``)::

    setup WNS 13.7 ps  TNS 0.0 ps  (slow corner)
    hold WNS -18.8 ps  TNS -1144.3 ps  (fast corner, propagated clocks)
    limit violations: slew 1159, capacitance 3
    clock insertion at SS, late: min 382.7  max 599.9  mean 586.3 ps  skew 217.2 ps  (10245 sinks)
    cells 66091  cell area 9256.6 um2  utilization 68.6% (cells and macros over the core)

As in ``mxq-cts-12``, the summary's minimum is at the queue macros' read clock pins as the timer
lists them. Before global routing the hold chains took 240 scan inputs and queue macro pins below
0 ps (138 of them macro pins) and one more in a second round, with 525 buffers, and 22 more buffers
after the route's repair. The global route ended with no overflow on any layer (1,339,702 um of
wire, 11 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1118624        433808           38.78%             0 /  0 /  0
    M3             1461563        474571           32.47%             0 /  0 /  0
    M4             1130966        507919           44.91%             0 /  0 /  0
    M5             1083909        263950           24.35%             0 /  0 /  0
    M6              704861        310982           44.12%             0 /  0 /  0
    M7             1193034         75680            6.34%             0 /  0 /  0
    Total          6692957       2066910           30.88%             0 /  0 /  0

Global route report lines (``grt_summary.txt``)::

    setup WNS 20.9 ps  TNS 0.0 ps  (slow corner, global routes)
    hold WNS -3.2 ps  (fast corner)
    limit violations: slew 166, capacitance 0
    detailed routing: go (floors -10 ps setup, -15 ps hold)

=========================  ================  ================
figure                     mxq-cts-12,       mxq-route-15
                           mxq-route-12
=========================  ================  ================
tree: setup WNS            +21.4 ps          +13.7 ps
tree: hold WNS             -16.1 ps          -18.8 ps
tree: hold buffers         6,931             6,951
global route: setup WNS    +19.2 ps          +20.9 ps
global route: hold WNS     -2.9 ps           -3.2 ps
global route: overflow     0                 0
=========================  ================  ================

Detailed routing from this database ended with no marker (32,949 after the first pass, 16 after
the fifth, 0 at the end). The route stage's report on the extracted wires (``route_summary.txt``)::

    setup WNS -70.2 ps  TNS -3051.3 ps  (slow corner)
    hold WNS -6.4 ps  TNS -138.4 ps  (fast corner, propagated clocks)
    limit violations: slew 939, capacitance 0
    clock insertion at SS, late: min 331.6  max 570.2  mean 551.1 ps  skew 238.7 ps  (10245 sinks)
    cells 67519  cell area 9553.0 um2

against setup -62.5 ps, hold -6.9 ps and 820 slew misses in ``mxq-route-14``, whose ECO rounds took
setup to +1.6 ps in ``mxq-final-6``. The ECO rounds of this run and its sign-off are not in this
record.
