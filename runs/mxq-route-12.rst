mxq, twelfth route: global route with the tree
==============================================

The global route stage on the tree of ``mxq-cts-12``.

First attempt. Before global routing, the hold chains (``hold_scan.tcl``) took the 257 scan inputs
and queue macro write pins below 0 ps of hold, 143 of them macro pins, in one round with 610
buffers; hold then read -3.2 ps and setup +19.3 ps on the placement estimate. The global route
cleared its overflow on every layer (47 left after the fifth round, in the logic above slices 0
and 2 on the L2 read beat and the chains; 0 at the end, 1,337,361 um of wire, 13.5 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1146807        436964           38.10%             0 /  0 /  0
    M3             1494194        477731           31.97%             0 /  0 /  0
    M4             1154282        508186           44.03%             0 /  0 /  0
    M5             1101429        255842           23.23%             0 /  0 /  0
    M6              719663        314209           43.66%             0 /  0 /  0
    M7             1193034         72490            6.08%             0 /  0 /  0
    Total          6809409       2065422           30.33%             0 /  0 /  0

The clock re-balance on the global routes (``cts_rebalance.tcl``) then read the 532 groups at 524.9
to 574.8 ps at SS (49.9 ps of skew) before and 524.9 to 572.0 ps (47.2 ps) after, and 342.5 to
374.2 ps (31.6 ps) at FF. Setup read -73.0 ps and hold -8.9 ps on the global routes. The first
repair, ``repair_design``, stopped at once with an inconsistent parasitics state (EST-0104) after
the re-balance's edits, and the stage failed.

Change. The route stage no longer calls the re-balance: the tree stage's balance already reads under
50 ps of skew and under 575 ps of insertion on the global routes. The flat clock check judges the
tree on the extracted wires.

Second attempt, without the re-balance. The global route came out the same (0 overflow, setup -71.6
ps and hold -8.6 ps on the global routes). ``repair_design`` found 774 slew misses and took 636 s
(175 cells resized, 764 buffers on 734 nets). The detailed placement after it then failed on three
of its long-wire buffers (``wire24250``, ``wire24253``, ``wire24350``, DPL-0036): buffers put along
wires over a slice, whose nearest rows lie farther than the default 500 sites and 100 rows (27 um).

Change. The route stage's detailed placement takes the top's own limit (``DETAIL_PLACEMENT_ARGS``,
500 rows, as the placement stage), so that such buffers go to the strip, the band or a channel.

Third attempt. The same global route and ``repair_design``, and the same failure on the same three
buffers: the stage's detailed placement still read the default reach, since the flow passes
``DETAIL_PLACEMENT_ARGS`` only to the placement stage. The limit (500 um, the placement stage's) is
now written into ``grt_repair.tcl`` itself.

Fourth attempt (``make final-top`` on commit 0a84854). The same global route (0 overflow), and
``repair_design`` as before (623 s). The detailed placement after it passed with the placement
stage's reach (500 um), and setup repair on the global routes then found 74 endpoints below the
20 ps margin, the worst at -49.7 ps (TNS -318.5 ps), and repaired them. The stage ended with its
decision to route in detail (``grt_summary.txt``)::

    setup WNS 19.2 ps  TNS 0.0 ps  (slow corner, global routes)
    hold WNS -2.9 ps  (fast corner)
    limit violations: slew 211, capacitance 0
    detailed routing: go (floors -10 ps setup, -15 ps hold)

The 211 slew misses are left to the ECO stage's repair on the extracted wires. Detailed routing
started after it; it had not ended when this record was written, and its figures are not here.
