mxq, kit-update ECO, first run (on a superseded database)
========================================================

The top's kit-update ECO (``make eco-kit-top``, 8 threads) on a copy of the routed top of
``mxq-final-4``, with the slice's views after its own kit-update ECO. mxq-final-5 replaced that
database while this run went on, so this run is a trial of the top's ECO scripts, not the ECO of
the closing database, and neither the ECO's own checks nor its sign-off ran on it.

A first attempt stopped in the repairs with RSZ-3006: the resizer would put a buffer before a
clock gate's enable, and the gate was held (dont_touch) as a cell on a held net. The ECO now holds
the other nets of the held cells for the repairs as well (``FLW-0838``: 1,495 nets). The
detailed route ran with the commit's hold of the held nets (``flow/common/wire_hold.tcl``, 918
nets without ports, 26,011 shapes as obstructions) and the copy and put-back of the 1,185 nets
from a port to its buffer.

Replacements: 781 banned instances, each four-input AOI or OAI as its AO or OA cell and an
``INVx1``, each ``CKINVDCx5p33`` as a ``CKINVDCx8``, in its own Vt (1,546 instances placed
anew). On the frozen database extracted with the updated rules: setup -130.8 ps at SS after the
replacements, slew 466.5 ps at worst with 149 pins over 296 ps. Slew repair to 320.0 ps at
worst, setup repair to +5.5 ps at SS, hold repair to +7.3 ps at FF, on the estimate. 1,275
instances added, 1,182 resized and 88 moved against the frozen database; 4,333 nets routed again
globally, 68,233 signal nets in detail along their guides (31.2 minutes, 13.9 GB at its peak),
with 6 markers left: one short between VSS and a store merge's ``net29780`` and five between the
same net and held shapes (obstructions). ``FLW-0809``: all 2,103 held nets as frozen after the
repairs and after the detailed route.

The updated kit's timing before and after (``reports/.../kit/timing/table.txt``), func:

=====================================  =========================  =====================
figure                                 frozen, updated kit        after the ECO
=====================================  =========================  =====================
setup worst slack, SS                  -79.1 ps (49 endpoints)    -66.0 ps (39)
hold worst slack, SS / FF              +26.8 / +8.5 ps            +21.5 / +5.7 ps
worst slew, SS                         466.5 ps, 28 pins > 320    450.5 ps, 46 pins > 320
clock insertion, latest, SS / FF       600.5 / 394.7 ps           594.6 / 389.1 ps
clock skew, SS / FF                    226.4 / 140.0 ps           245.1 / 153.1 ps
=====================================  =========================  =====================

Reading. The repairs reached +5.5 ps of setup on their estimate and the full detailed route gave
back about 70 ps, as in the flow's ECO rounds; the slew misses over 320 ps rose from 28 to 46 on
the extracted wires, where the estimate had none. The ECO's changes (1,275 added, 1,182 resized,
88 moved) are about 3.4% of the top's 73,942 instances, under the 5% that its own check allows,
counted here from the log, not by the check. One net was routed through held shapes; its
marker is in the router's report. Not signed off.
