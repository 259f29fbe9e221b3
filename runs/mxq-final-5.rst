mxq, fifth final: the second ECO round with the clock trunk held out of its route
==================================================================================

On the first ECO round of ``mxq-final-4`` (its ``5_4_eco1.odb``, unchanged), with the flow of
the commit that adds ``flow/common/wire_hold.tcl``, 8 threads (``make eco2-top``, then
``make final-top picture-top``).

Change against mxq-final-4: in the second round's detailed route the five trunk nets are held
out of the router's sight and their shapes stand in as obstructions. For each net the script
decodes the wire into rectangles at their true widths (segments at the 0.160 um rule's width on
M6 and M7 and the rule's widths below, the tapered pin-access pieces at the layer's width, the
vias' boxes, the patches read from the encoded wire), puts each rectangle above M1 and the M1-M2
cut layer as an obstruction, copies the wire, and takes the net's wire, rule, hold mark and pins
away. After the route the obstructions go and the net gets its pins, rule, hold mark and wire
back; the script checks that the wire is the one copied.

Two holds that came first did not run: the trunk as a special net with its shapes as special
wires, and then as a special net with no special wire and its shapes as obstructions. The router
stopped in the first pass of each with DRT-0053 (``updateGCWorker cannot find frNet in
DRWorker``): the first in a run of this stage, which was stopped, and again in a reading session
on ``5_4_eco1.odb`` (4 threads) with the trunk's rule taken off as well, the second in a reading
session of the same kind. A special net with cell pins is what the router's
checker cannot take; the hold that ran has no special net. The reading session of that hold
ran into the first pass of a route of the first round's routed database without DRT-0053 and
stopped with DRT-1231 at a scan input, as a route around kept signal wires did before
(mxq-route-13); the second round routes every signal net again, where this has not occurred.

Second ECO round
----------------

The repairs are those of mxq-final-4 to the last digit (setup -58.0 ps, hold +2.8 ps and 211
slew misses extracted; 141 slew buffers; setup +20.7 ps and hold +10.0 ps on the estimate; 2,230
cells added, 47 resized; 4,391 nets routed again globally; 68,085 signal nets routed in detail).
``FLW-0833``: 5 nets held, 1,129 of their shapes as obstructions. The detailed route took 31.6
minutes on 8 threads (17.0 GB at its peak) beside another 8-thread route, with 42,278 markers
after the first pass, then 4,550, 2,637, 172, 6, 1, 1 and 0; 1,226,474 um of wire.
``FLW-0837``: the five nets got back their pins and wires, each the wire copied.

Final stage
-----------

The supply check passed for both supplies. The final report (``final_summary.txt``)::

    setup WNS -61.6 ps  TNS -512.7 ps  (slow corner)
    hold WNS 8.2 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 9, capacitance 0
    clock insertion at SS, late: min 342.1  max 582.2  mean 560.7 ps  skew 240.1 ps  (10241 sinks)
    macro clock pins at SS, late: 561.7, 557.1, 557.3, 358.7, 359.4, 351.5, 342.1 ps
    cells 72667  cell area 10618.1 um2  utilization 69.9%
    Vt mix: LVT 24294  RVT 42047  SLVT 6326 (8.7% SLVT)
    detailed route: 0 violations in 5_5_eco2_drc.rpt

Reading. The router's own view now holds the trunk at its true widths, and it ended with no
marker. In the final SPEF the trunk nets carry less wire capacitance than in mxq-final-4 (46.2,
20.4, 18.9, 38.0 and 37.1 fF against 55.4, 20.8, 18.5, 43.3 and 40.6 fF for middle 2, middle 1,
root, east and west), since no signal runs on the tracks beside the wide wires any more, and the
registers' clock arrives 12.8 ps earlier on average at SS (560.7 against 573.5 ps). Setup at SS
reads -61.6 ps (TNS -512.7 ps) against -53.2 ps: the worst path is now a dispatch head register
to a clock gate copy's enable (-61.6 ps), then the scoreboard's ``base_pass_q`` from
``u_execute.done_id_q`` (-44.9 ps) and the store merge chain (-43.1 ps); the other endpoints
that miss are those of mxq-final-4. The sign-off run on this database is mxq-signoff-4.
