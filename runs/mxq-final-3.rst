mxq, third final: both ECO rounds with the clock wires kept, on the route of mxq-route-14
=======================================================================================

On the detailed route of ``mxq-route-14`` (the top built on a new machine with the flow of commit
f74f2c5, 8 threads; ``make picture-top``).

ECO stage, first round (``eco.tcl``, unchanged since mxq-final-2)
-----------------------------------------------------------------

On the extracted wires: setup -62.5 ps, hold -6.9 ps, 820 slew misses, and 2,410 with the kit's
320 ps limit on the slice inputs. Slew repair left one pin over the target (``wire24590``, a
BUFx16f with no stronger cell, 351.6 ps on its estimate), at setup -73.5 ps; setup repair reached
+20.5 ps; 182 hold buffers in chains and the resizer's repair took hold to +5.0 ps. In all 3,083
cells added and 351 resized; the detailed placement moved cells 46.9 um at the most (HPWL +3.1%).
65,274 signal nets lost their wires; the global route of them ended with 0 overflow (1,334,224
um). The detailed route took 64.4 minutes on 8 threads (18.6 GB at its peak; the same step took
44.7 minutes in mxq-final-2 on another machine), with 31,441 markers after its first pass, then
3,866, 2,004, 139, 17, 12, 12, and 11 in each of the last four. 1,227,246 um of wire, nothing on
M8 or M9.

The stage's report on the extracted wires (``eco_summary.txt``)::

    setup WNS -57.3 ps  TNS -585.0 ps  (slow corner)
    hold WNS 2.6 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 211, capacitance 0
    clock insertion at SS, late: min 367.9  max 592.5  mean 575.2 ps  (10241 sinks)
    cells 70437  cell area 10352.8 um2
    Vt mix: LVT 24272  RVT 39864  SLVT 6301 (8.9% SLVT)

The 11 markers (``5_4_eco_drc.rpt``) are all M2 and M3 spacing at the clock trunk's buffers, which
kept their wires from the route stage, where they had none: eight between a trunk net and a rail
of VDD or VSS (at y 129.34 um beside the root buffer and at y 139.87 to 140.17 um beside the
middle and east buffers), two between a trunk net and a signal (``clock_delay_866_out``, a store
merge's ``net25301``) and one between VDD and a signal (``net14735``) beside them. No marker lies
at a slice's side, where the route stage now blocks the strips. As in mxq-final-2, the full route
gives back about 75 ps of the repairs' setup (+20.5 ps on the estimate, -57.3 ps extracted).

Second ECO round (``eco2.tcl`` of commit f74f2c5)
------------------------------------------------

Change against mxq-final-2: nets with markers of the first round are routed again only if they are
signal nets, so the clock nets, the trunk included, keep their wires.

The log's counts: 2 signal nets with first-round markers, 6 clock nets with markers keeping their
wires (the five trunk nets and ``clock_delay_866_out``); 0 rails given back their via array and 0
loose M3 pieces, since the route stage's trim now keeps both (design review K15). On the first
round's extracted wires: setup -57.3 ps, hold +2.6 ps, 211 slew misses; the slew repair left 158,
and 141 buffers halfway along the nets still over the target left none, at setup -33.9 ps; setup
repair reached +20.6 ps and hold repair +10.0 ps (setup +20.7 ps) on the estimate. 2,258 cells
added and 45 resized; the global route of the 4,447 changed nets ended with 0 overflow; 68,057
signal nets lost their wires and were routed in detail along their guides, in 44.2 minutes on 8
threads (21.0 GB at its peak), with 32,609 markers after the first pass, then 3,721, 1,964, 117,
16, 12, 12, 9, 9 and 6 at the end. 1,227,797 um of wire, nothing on M8 or M9.

The six markers (``5_5_eco2_drc.rpt``) all touch kept trunk wires: four M2 spacings between a
trunk net and VSS and one between ``clock_trunk_east_out`` and ``clock_delay_866_out`` at the
trunk's buffers (the first round's, left as they were), and one M6 spacing between
``clock_trunk_middle_1_out`` and a signal (``net27090``). None lies at a slice's side.

Final stage (``make final-top``): the supply check passed for both supplies. The final report
(``final_summary.txt``)::

    setup WNS -133.6 ps  TNS -2124.7 ps  (slow corner)
    hold WNS -60.2 ps  TNS -29976.4 ps  (fast corner, propagated clocks)
    limit violations: slew 9, capacitance 0
    clock insertion at SS, late: min 225.0  max 547.7  mean 471.5 ps  (10241 sinks)
    macro clock pins at SS, late: 431.8, 427.4, 427.4, 225.0, 227.8, 332.6, 325.6 ps
    cells 72695  cell area 10620.2 um2  utilization 69.9%
    Vt mix: LVT 24294  RVT 42077  SLVT 6324 (8.7% SLVT)
    detailed route: 6 violations in 5_5_eco2_drc.rpt

Reading. The clock now arrives 100 to 140 ps earlier than after the first round on the west half
(the slice pins of slices 0 and 1 at 225.0 and 227.8 ps against 368 ps, the three queue macros at
427 to 432 ps against 567 to 573 ps). Reading sessions (not flow stages) on both databases with
their extractions: two of the kept trunk nets, ``clock_trunk_middle_1_out`` and
``clock_trunk_west_out``, have 0.00 fF of wire capacitance in the final stage's SPEF, against
20.8 and 40.8 fF in the first round's, while the three others are close to before (19.2, 48.9
and 44.6 fF against 19.4, 54.7 and 45.5 fF); the buffers' own arcs read 30.7 and 29.0 ps against
33.9 and 42.4 ps. Both nets still have their wires in the database, with 136 and 338 wire
entries against 137 and 343: the detailed route changed wires that the script keeps, and the extraction
no longer finds a connected network on them, which most likely leaves them open. The final
figures therefore do not read a sound trunk, and this database was not taken to sign-off or the
own checks (a flat timing run on it was stopped).

A DEF of the route stage's database (``5_2_route.odb``) and of the first round's
(``5_4_eco1.odb``), compared for ``clock_trunk_root_out``, gives the cause of the first round's
markers at the trunk's buffers: the route stage writes the trunk's pin-access segments and vias
as TAPER (default width and spacing), and after the first round's detailed route the same
segments carry no TAPER, so they are judged by the wide rule's spacing against the M2 rails next
to the buffers' pins. The router wrote the trunk's wires back although no step of the round
changed them.

Next. Keep the trunk's wires out of the ECO routers' reach in both rounds: copy each trunk net's
wire before the detailed route and put the copy back after it, exactly as the route stage made it,
TAPER included; then the final stage, sign-off and the own checks. A reading session on the route
stage's database tried the copy alone (no route between): each of two trunk nets' wires appended
to a new wire that belongs to no net (``odb::dbWire_create`` on the block, ``append``), the
original destroyed and the copy attached to the net; the nets' DEF text was then identical to the
route stage's, TAPER marks included (27 and 143 lines). Whether the signals that the router lays
beside its own version of the trunk stay clear of the restored one has not been tried.
