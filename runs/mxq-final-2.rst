mxq, second final: the ECO stage's sixth attempt, its second round, and the final stage
=====================================================================================

On the detailed route of ``mxq-route-13`` (every earlier stage of both levels up to date; the
slice's ECO stage ran again on each change to ``eco.tcl`` and came out byte for byte as before).

ECO stage, sixth attempt (``make eco-top``, commit b4a4a48)
------------------------------------------------------------

Change against the fifth attempt: where slices stand, every signal net loses its wires after the
repairs and is routed globally and in detail again (the clock nets keep theirs), and hold is
repaired to 5 ps, since the full route moves slack.

- Repairs on the extracted wires, as in the fifth attempt: 2,413 slew misses with the kit's limit
  on the slice inputs, 1,144 nets buffered (2,578 buffers, 270 cells resized), the same 16 pins
  on ``net24563`` left over 320 ps; setup from -84.7 ps to +20.0 ps (173 endpoints, 63 buffers,
  110 cells resized); 230 hold buffers in chains and 233 from the resizer for 433 endpoints under
  the 5 ps margin, hold +5.0 ps. In all 3,298 cells added and 357 resized; the detailed placement
  moved cells 47.4 um at the most (HPWL +3%).
- 65,026 signal nets lost their wires. The global route ended with 0 overflow on every layer after
  8 extra rounds (1,336,484 um).
- The detailed route took 44.7 minutes on 8 threads (17.3 GB at its peak). Markers after each pass:
  39,342, 4,480, 2,461, 161, 26, 17, then 16 in each of the last five: 15 on the clock trunk's nets
  (spacing to VSS and to signal wires on M2 and M3 at the trunk buffers, and four slivers of
  2 nm on the trunk's 0.160 um M6 wire) and one short on M6 between ``beat[158]`` and slice 2's edge.
  1,225,701 um of wire, nothing on M8 or M9.

The stage's report on the extracted wires (``eco_summary.txt``)::

    setup WNS -49.6 ps  TNS -519.2 ps  (slow corner)
    hold WNS 0.1 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 192, capacitance 0
    cells 70609  cell area 10371.6 um2
    Vt mix: LVT 24293  RVT 39988  SLVT 6328 (9.0% SLVT)
    detailed route: 16 violations in 5_4_eco_drc.rpt

Reading. The repairs reached +20.0 ps on their estimate, and the full route took 70 ps of it
back, as the route stage's own detailed route took 88 ps from the global routes
(``mxq-route-13``): the worst paths again end at the enables of the clock gate copies, from
``eng_cmd_ready`` and the dispatch queues' write flags over BUFx16f drivers of long wires (118 and
145 ps a stage). Repairs on one set of wires and a route that replaces all of them do not meet.
The route of every net did clear DRT-1231, and its markers were left where the kept clock wires
met the new ones.

Final stage, first attempt. ``make final-top`` stopped in the flow's final report on PSM-0069
(VDD not connected): two VDD rails along the whole die, at y 128.52 and 129.06 um, just above the
slices, and the cells on them. A reading of the databases found the cause (design review K15): the
M1-M2 via arrays of the four rails in that band (two VDD, two VSS) were in the route stage's
global route database and missing from its detailed route database; the route stage's trim of
the M5 straps beside the slices' north pins (``droute_edge.tcl``) takes out every via of the
strap's special wire inside the band, and the rails' full-length arrays lie inside it too. A
check of the supply grid on a copy (``check_power_grid``) passed for both supplies once the four
arrays were restored and the 256 loose M3 pieces of the cut stacks removed, and failed with either
step left out.

Two trials on copies of the first round's routed database (not flow stages):

- The nets with the 16 markers (the six trunk nets without their wide rule, then with it again)
  lost their wires and were routed again around the kept wires: the detailed route read 1,454
  markers after its first pass, then 785, 304 and 153, with no DRT-1231; it was stopped there.
- A second round of repairs on the first round's extracted wires: setup -47.6 ps, hold -2.9 ps and
  192 slew misses extracted; the slew repair left 128 (309 buffers on 330 nets), buffers for three
  nets whose loads over the target were clustered left 124; setup repair to +20.8 ps and hold
  repair to +5.0 ps; 519 cells added and 57 resized, and 963 nets to route again. The session
  stopped there on an edit of its script.

Second ECO round (``make eco2-top``)
-----------------------------------

A stage of the top alone between the ECO stage and the final stage (``flow/mxq/eco2.tcl``), on a
copy of the first round's routed database and its extraction: the four rails' via arrays and the
loose M3 pieces as above; slew repair, then a buffer halfway between the driver and the loads over
the 296 ps target on each net still over it (a routed wire that the repair's own estimate prices
well under its extracted slew); setup repair to the +20 ps margin and hold repair; legalization of
the changed cells alone; one global route of the changed nets and of the nets with markers (the
trunk's rule off for it).

First attempt (commit 9d6bb3a), with hold repaired to 5 ps and a detailed route around the kept
wires. On the extracted wires: setup -47.6 ps, hold -2.9 ps, 192 slew misses. The slew repair
left 128 (309 buffers on 330 nets), and 134 buffers halfway along the nets still over the target
left none on the estimate; setup repair reached +20.8 ps and hold repair +5.0 ps; 650 cells added
and 57 resized, 1,225 nets routed again (five of them trunk nets). The detailed route read 22,288
markers after its first pass (7.8 minutes) and 1,822 after its second, then stopped with DRT-1231
at the scan input of ``g_merge[0].u_store_merge/wdata[99]`` at the start of its third pass. Its
retry (the wires of 81 nets around the pin off, a global route and a new detailed route) was
stopped: each retry costs a whole route, and the fifth attempt of the first round had met a new
such pin after each.

Change. Every signal net loses its wires after the global route of the changed nets, and the
detailed route follows the guides that the database keeps: the new ones for the changed nets and
the first round's for the others, so the unchanged nets take routes close to those that the
repairs timed, and no wire is kept for a pin to lose its access point against. The clock nets
keep theirs. Hold is repaired to the flow's 10 ps margin, since the first round's full route took
hold from +5.0 ps on its estimate to -2.9 ps extracted.

Second attempt (commit eaca569). On the extracted wires, as in the first attempt: setup -47.6 ps,
hold -2.9 ps, 192 slew misses; 309 buffers on 330 nets, then 134 buffers halfway along the nets
still over the target (0 left on the estimate). Setup repair: 34 endpoints, 45 buffers, 58 cells
resized, +20.8 ps. Hold repair to 10 ps: 1,835 endpoints, 1,499 buffers, +10.0 ps on the
estimate. In all 2,309 cells added and 57 resized; the detailed placement moved cells 49.3 um at
the most. The global route of the 4,539 changed nets and the nine nets with markers (five trunk
nets among them) ended with 0 overflow. 68,194 signal nets lost their wires, each had a guide,
and the detailed route took 39.6 minutes on 8 threads (17.4 GB at its peak): 42,343 markers after
the first pass, then 4,446, 2,713, 149, 13, 5, and 2 in each of the last six passes, and no
DRT-1231. 1,223,854 um of wire, nothing on M8 or M9. The two markers are one short on M6 at
(276.26, 124.35) um, where a buffer's net (``net27915``, of ``acc_wdata[214]``) meets the west end
of slice 2's VDD pin, 1.08 um inside the slice's outline; the first attempt of the first round had
``beat[158]`` on the same spot.

Final stage (``make final-top``), on that database: the supply check passed for both supplies.
The final report (``final_summary.txt``)::

    setup WNS -55.5 ps  TNS -1321.8 ps  (slow corner)
    hold WNS -13.3 ps  TNS -1773.4 ps  (fast corner, propagated clocks)
    limit violations: slew 8, capacitance 0
    clock insertion at SS, late: min 539.5  max 802.9  mean 774.3 ps  (10241 sinks)
    macro clock pins at SS, late: 789.4, 783.9, 784.6, 583.7, 578.8, 561.8, 539.5 ps
    cells 72918  cell area 10642.1 um2  utilization 69.9%
    Vt mix: LVT 24328  RVT 42229  SLVT 6361 (8.7% SLVT)

(The report's router line still reads the first round's marker file; the second round's is
``5_5_eco2_drc.rpt``, with the two markers above.)

Reading. The clock arrives about 200 ps later than after the first round (register mean 774.3 ps
at SS against 570.5, the three queue macros 784 to 789 ps against 564 to 570, the four slice pins
at the top's own arrival 539.5 to 583.7 ps against 353.5 to 373.8). A path traced with the clock
expanded (a reading session, not a flow stage) puts it on the trunk: the stages from
``clock_trunk_middle_1`` to ``clock_trunk_west`` now take 66.3, 137.2 and 184.5 ps at SS, against
50.4, 60.8 and 68.5 ps on the route stage's wires (``mxq-route-13``). The five trunk nets were
among the nine nets with markers, so this round took their wires off and routed them again, first
globally without their wide rule and then in detail with it, and the new trunk is much slower.
The misses follow from it: the worst hold paths start at L2 input ports, whose input delay counts
the tree's latency as the constraints fix it (489.5 ps at FF) while the capturing registers now
see 561.6 ps (-13.3 ps); the worst setup paths end at the enables of the dispatch queues' clock
gate copies (-55.5 ps) and run from one store merge to another over branches of the trunk that
slowed by different amounts (-54.1 ps). The trunk is to keep its wires in this round (its markers
to be taken by a route of the signal wires around it), or to be routed on the route stage's
layers; and the M6 spot at slice 2's west edge needs a blockage, since both rounds' routers used it: the
slice's abstract LEF obstructs M6 only from x 1.08 to 123.66 um of its 124.74 um, where its own
M6 supply straps begin and end, so the top's router may run M6 in the two 1.08 um strips at the
slice's sides and there meets the ends of the slice's VDD and VSS pins.
