mxq, second detailed route: no marker left, stopped on ports that abut the slices
=================================================================================

Detailed routing of the global route of ``mxq-route-6`` (``mxq-place-12`` and ``mxq-cts-9``), on
8 threads, with one change before it (``flow/mxq/droute_edge.tcl``): the M5 straps that stand
within 0.25 um of a slice's north pin start 1.26 um above the slice's edge instead of 0.213 um,
and their vias below that go too. That applied to 60 straps and removed 60 M5-M6 vias, where
those straps crossed the M6 strap just north of the slices::

    [INFO FLW-0982] M5 straps trimmed at the slices' north edges: 60, vias removed: 60

The router ended after its ninth pass, with no marker left::

    markers after each pass: 30723 4966 3610 133 1 1 3 3 0

against 246 after 12 passes in ``mxq-route-5``. So the three groups of that run are all gone:
the north-edge pins off the M5 straps (``mxq-place-12``), the trunk's double width on M6 and M7
only (``mxq-cts-9``) and the straps clear of the slices' north pins (this run). Detailed routing
took 52.6 minutes.

The flow then stopped on its check that every net is routed, and wrote no routed database::

    Error: detail_route.tcl, 79 Design has unrouted nets.

The nets are the 1,048 lane nets whose port on the south edge lies exactly on the slice pin
that it serves (``mxq-route-4`` put them there). Their shapes already touch, so the router gives
them no wire, and OpenDB counts a net as joined by abutment only when it has no port. The count
comes from the global route's database: 1,048 nets with one port and one slice pin whose shapes
overlap. The same error stopped ``mxq-route-5``, whose ports lay the same way; which nets it
named there was not read.

The next run repeats the route and adds, after it, one wire for each
such net that covers exactly the shape that port and pin share (``flow/mxq/droute_post.tcl``).
If any net is still unrouted after that, it names them and keeps the database.
