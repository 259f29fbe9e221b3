mxq, third detailed route: routed, with setup and hold misses on the extracted wires
===================================================================================

The detailed route of ``mxq-route-7`` repeated on 8 threads (the same markers pass for pass,
ending with none after the ninth), then the two hooks that it lacked:

- after routing, ``droute_post.tcl`` gave the 1,048 lane nets whose port lies on their slice pin
  one wire over the shape that they share, and the flow's check that every net is routed passed;
- before fill, ``fill_pre.tcl`` took those wires off again (1,048), since extraction stopped on
  them (``ODB-0420 tmg_conn::detachTilePins: tilepin inside iterm``, seen in the first route
  report of this run). Port and pin still share their shape.

The route report, on the routed and filled database with the wires extracted once and read back
for each corner (``report_stage.tcl``)::

    setup WNS -58.2 ps  TNS -802.2 ps  (slow corner)
    hold WNS -12.9 ps  TNS -344.2 ps  (fast corner, propagated clocks)
    limit violations: slew 284, capacitance 0
    clock insertion at SS, late: min 312.2  max 559.2  mean 525.9 ps  skew 247.0 ps  (10241 sinks)
    macro clock pins at SS, late: 407.4, 405.2, 403.2, 327.7, 326.3, 324.0, 312.2 ps
    detailed route: 0 violations in 5_route_drc.rpt

The first route report of this run read setup +136.6 ps and hold -74.7 ps, with the clock 221 ps
faster than the tree's estimate. It extracted without reading the result back for each corner;
the ECO stage's session, which does, read -12.9 ps on the same wires. The report now does the same.

Setup fell from +20.2 ps on the global routes (``mxq-route-6``) to -58.2 ps. The worst path,
``u_sequencer.credits[2]`` to ``u_sequencer.read_addr[21]``, has its capture clock 81 ps earlier
than its launch clock (446.0 against 527.2 ps) and two weak gates on long wires (AOI21x1 at 224
ps slew, AND3x1 at 203 ps slew and 183 ps delay). The next worst are clock-gate enables in the
dispatch queues (-43.8 ps and less). The 284 slew misses are the same kind of weak drivers on
routed wires.
