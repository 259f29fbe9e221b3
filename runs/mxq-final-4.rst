mxq, fourth final: both ECO rounds with the clock trunk's wires kept and put back
==================================================================================

On the detailed route of ``mxq-route-14`` (unchanged: the route stage and everything before it
were up to date), with the flow of commit 28da729, 8 threads (``make eco2-top``, then
``make final-top picture-top``).

Change against mxq-final-3: before each ECO round's detailed route every clock trunk net
(``clock_trunk_*_out``) has its wire copied to a wire that belongs to no net, and after the route
the router's wire is destroyed and the copy attached (``flow/mxq/trunk_keep.tcl``). The script
compares each net's encoded wire with the copy and names the nets that the router rewrote.

ECO stage, first round (``eco.tcl``)
-----------------------------------

The repairs are the same as in mxq-final-3 to the last digit: on the extracted wires setup
-62.5 ps, hold -6.9 ps, 820 slew misses (2,410 with the kit's limit on the slice inputs); slew
repair to setup -73.5 ps with one pin over the target (``wire24590``); setup repair +20.5 ps; 182
hold buffers; hold repair +5.0 ps; 3,083 cells added, 351 resized; 65,274 signal nets lose their
wires. The detailed route took 40.9 minutes on 8 threads (19.0 GB at its peak) and ended with
11 markers, the same 11 as in mxq-final-3; 1,227,246 um of wire.

The router rewrote all five trunk nets (``FLW-0824``): three with the same number of points
(``clock_trunk_middle_2_out``, ``clock_trunk_root_out``, ``clock_trunk_west_out``), and
``clock_trunk_middle_1_out`` (137 points against 135 kept) and ``clock_trunk_east_out`` (439
against 443) in other shapes. All five were put back as the route stage made them.

The stage's report on the extracted wires (``eco_summary.txt``)::

    setup WNS -58.0 ps  TNS -613.9 ps  (slow corner)
    hold WNS 2.8 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 211, capacitance 0
    clock insertion at SS, late: min 366.2  max 592.4  mean 574.9 ps  skew 226.3 ps  (10241 sinks)
    cells 70437  cell area 10352.8 um2
    detailed route: 11 violations in 5_4_eco_drc.rpt

Against mxq-final-3 (-57.3 ps, +2.6 ps), the route stage's trunk wires in place of the router's
move setup by -0.7 ps and hold by +0.2 ps. The 11 markers are those of the router's own view,
written before the trunk was put back: nine between a trunk net and a rail (the wide rule's
spacing on pin-access pieces that the router read without their taper), one between
``clock_trunk_east_out`` and ``clock_delay_866_out``, one between VDD and a signal.

Second ECO round (``eco2.tcl``)
-------------------------------

2 signal nets with first-round markers routed again; 6 clock nets with markers keep their
wires; 0 rails given back their via array, 0 loose M3 pieces. On the first round's extracted
wires: setup -58.0 ps, hold +2.8 ps, 211 slew misses; slew repair 158 misses; 141 buffers
halfway along the nets still over the target, 0 misses, setup -35.7 ps; setup repair +20.6 ps;
hold repair +10.0 ps (setup +20.7 ps), on the estimate. 2,230 cells added, 47 resized; 4,391
nets routed again globally; 68,085 signal nets routed in detail along their guides, in 43.7
minutes on 8 threads (19.5 GB at its peak), with 42,738 markers after the first pass, then
4,377, 2,498, 184, 26, 15, 13, 13 and 12 in each of the last four. 1,227,460 um of wire.

The router again rewrote all five trunk nets (``clock_trunk_middle_2_out`` 473 points against
477, ``clock_trunk_east_out`` 456 against 443, the three others in the same number of points),
and all five were put back. The 12 markers of ``5_5_eco2_drc.rpt`` are again the router's view
before that: nine between a trunk net and a rail, one between ``clock_trunk_east_out`` and
``clock_delay_866_out``, two between a trunk net and a signal (``net13561``, a store merge's
``net24757``), and one between the signal ``_03252_`` and VSS. Whether the signals that the
router laid beside its own version of the trunk stay clear of the version put back is judged
only by the sign-off's routing and DRC checks (mxq-signoff-3).

Final stage
-----------

The supply check passed for both supplies. In the final SPEF the five trunk nets have 55.4,
20.8, 18.5, 43.3 and 40.6 fF of wire capacitance (middle 2, middle 1, root, east, west), where
mxq-final-3 had 0.00 fF on the middle 1 and west nets. The final report
(``final_summary.txt``)::

    setup WNS -53.2 ps  TNS -436.1 ps  (slow corner)
    hold WNS 8.1 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 10, capacitance 0
    clock insertion at SS, late: min 365.3  max 590.1  mean 573.5 ps  skew 224.8 ps  (10241 sinks)
    macro clock pins at SS, late: 570.1, 565.6, 565.9, 367.2, 366.7, 372.7, 365.3 ps
    cells 72667  cell area 10618.1 um2  utilization 69.9%
    Vt mix: LVT 24294  RVT 42047  SLVT 6326 (8.7% SLVT)
    detailed route: 12 violations in 5_5_eco2_drc.rpt

Reading. With the trunk whole, hold is met (+8.1 ps against -60.2 ps in mxq-final-3) and the
clock arrives as after the first round (registers 573.5 ps on average at SS). The latest sinks
stay under 595 ps in the flow's own report. Setup misses by 53.2 ps on 14 endpoints
(``final_paths.txt``), in four groups:

- the store merges' chain, from one merge's ``take_q`` through the three others to the far
  merge's ``wdata`` (-53.2 ps, ``g_merge[3]`` to ``g_merge[0]``): eight BUFx16f repeaters of
  40 to 112 ps each on the wires between the merges, and the capture clock at merge 0 83 ps
  before the launch at merge 3 (488.7 against 571.9 ps);
- ``u_execute.done_id_q`` to ``u_scoreboard.base_pass_q`` (-49.5 ps);
- ``u_scoreboard.added_last_q`` to a dispatch entry's clock gate enable (-48.6 ps);
- the input ``l2_req_credit`` to ``u_sequencer.credits`` (-19.0 ps).

The second round's repair read +20.7 ps on its estimate, so the detailed route of every signal
net along its guides, with the new buffers' nets on estimated wires before it, gave back about
74 ps on these paths, as the first round did (+20.5 ps estimated, -58.0 ps extracted). The
rounds repair on wires that their own route then replaces; a round that changes only what keeps
every wire (a change of threshold voltage in the same footprint) or that routes only the nets it
changed would not, and has not been written.
