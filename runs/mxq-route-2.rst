mxq, global route of a trial placement
======================================

``mxq-route-1`` overflowed over the slices, next to the 32 lane ports that the top also reads or
drives (``eng_row_valid``, ``eng_row_slot``, ``eng_row_ready``), and the cause was not found. We
took the question to a trial: the top synthesized and placed on 4 threads against views written
from the slice's placed database, then one global route of that placement with the top's layer
settings and five congestion iterations, outside the flow (``build/integ``, not committed). The
clock had no tree, so the clock net was routed as a plain net. Each global route took under three
minutes.

With the lane ports on M7 under their slices, as in ``mxq-route-1``, the trial overflowed in the
same place::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              723700        268375           37.08%             1 /  0 / 141
    M7             1192369         55591            4.66%             0 /  0 /  0
    Total          6820812       1983051           29.07%             1 /  0 / 141

All 141 congested cells were horizontal ones over a slice, 101 of them in the lowest row of
gcells (the gcells are 0.57 um), and every one carried a single lane net (89 ``eng_row_slot``, 31
``eng_row_ready``, 21 ``eng_row_valid``). The capacities that the router wrote to the database show
no shortage on M7 in those columns: over a slice every M7 gcell kept three free tracks, and no
column came within one track of full at any height. Yet each lane net left its port sideways on M6,
which the slice blocks, and climbed M7 in another column: ``eng_row_slot[1]``, whose port is at
x = 59.47 um, ran 6.3 um west on M6 in the lowest row before it climbed. So the detours do not come
from the slice's blockage or the top's straps, and we did not find the rule in the router that
makes them.

The fix is to keep the lane nets off the slices. Each lane's valid, slot and ready ports now stand
on the south edge in a channel beside their slice (lanes 0 and 1 in the channel between slices 0
and 1, lanes 2 and 3 between slices 2 and 3), beside the engine command ports, and their wires
climb the channel to the strip. No top net then crosses a slice. The same trial, placed again with
that change, routed without overflow::

    M6              723700        260871           36.05%             0 /  0 /  0
    M7             1192369         46536            3.90%             0 /  0 /  0
    Total          6820880       1952279           28.62%             0 /  0 /  0

==================  ===================  ===================
                    lane ports under     lane ports in the
                    their slice          channels
==================  ===================  ===================
overflow            141 (M6)             0
M7 use              4.66%                3.90%
==================  ===================  ===================

This changes the plan's pin table, so the plan and the integration notes say where the ports are now.
Not checked here: timing of the moved ports (their wires are about as long as before, up a
channel instead of over a slice), and a global route with the clock tree, which the real build's
route stage gives.
