mxq, kit-update ECO, fourth run: on the layout of mxq-final-8
==============================================================

The top's kit-update ECO (``make eco-kit-top``, 8 threads) on a copy of the routed top of
``mxq-final-8``, with the kit scripts of commit 629f9cd and the slice's views after its own ECO
with slew tables (``mxq_slice-kit-eco-3``). New against ``mxq-kit-eco-3``: at the top the ECO
repairs slew to 280 ps and then splits each routed net that the frozen layout's extracted wires
(updated kit) still leave over it (``flow/common/slew_split.tcl``), and repairs capacitance 10%
under its limit.

Repairs (``eco_kit.tcl``, 25.5 minutes, ``5_4_kit_eco.log``)::

    1196 instances placed anew (the 609 banned instances and their inverters)
    replacements, updated kit: setup -68.6 ps at SS, 164.2 ps at FF; hold 14.9 ps at SS, 1.5 ps at FF; worst slew 330.7 ps, 191 pins over 280 ps, 5 over 320 ps
    slew repair: setup -68.6 ps at SS, 164.2 ps at FF; hold 14.9 ps at SS, 1.5 ps at FF; worst slew 320.0 ps, 189 pins over 280 ps, 0 over 320 ps
    slew buffers (153): setup -68.6 ps at SS, 164.2 ps at FF; hold 14.9 ps at SS, 1.5 ps at FF; worst slew 320.0 ps, 8 pins over 280 ps, 0 over 320 ps
    setup repair: setup 14.2 ps at SS, 164.2 ps at FF; hold 14.9 ps at SS, 1.5 ps at FF; worst slew 320.0 ps, 8 pins over 280 ps, 0 over 320 ps
    hold repair: setup 14.2 ps at SS, 164.2 ps at FF; hold 14.9 ps at SS, 1.5 ps at FF; worst slew 320.0 ps, 8 pins over 280 ps, 0 over 320 ps
    instances against the frozen database: 1208 added, 847 resized, 97 moved
    3813 nets lose their wires and are routed again

Three nets over 280 ps are held (the enables of clock gate copies) and were left as they were.

Route (``eco_kit_route.tcl``): every signal net that the top does not hold routed in detail
along its guide, 43.7 minutes (14.9 GB at its peak). It ended with **3 markers**
(``5_4_eco_drc.rpt``): two shorts on M6 between the store merge nets
``g_merge[1].u_store_merge/net30029`` and ``net30033`` and the shapes of held clock nets, and one
M2 spacing marker between ``net14107`` and held shapes, all near x 130 to 140 um, y 126 um, in
the band above slice 1.

Threshold voltage on the extracted route (``eco_kit_vt.tcl``)::

    extracted: setup -34.8 ps (-270.6 ps in all), hold 6.5 ps, 15 slew misses
    ...
    threshold voltage, pass 10 (10 cells to SLVT): setup 4.3 ps (0.0 ps in all), hold 6.5 ps, 5 slew misses
    303 cells to SLVT for setup, 0 choices kept back by hold

A reroute of the marked nets was tried as a step between the route and the final stage: each
marked signal net lost its wires, was routed globally with the other wires kept and then in
detail around them, the held nets as obstructions. Its detailed route stopped twice with
DRT-1231 on scan enable pins that no change had touched (``u_dispatch.g_load_queue[1]`` and
``[2]`` entries); the wires of the 56 and 73 nets around them went too, and the first attempt
ended with 274 markers on 104 nets, the second went up to 1,892 in its first pass. It was
stopped, and the step was taken out of the flow again; the database of the final
stage is the one of the threshold voltage step, with the three markers. The marker report,
which the attempt had written over, was put back as the route had written it (the three markers
above), so that the final report counts them.

Final stage (``reports/asap7/mxq/kit/final_summary.txt``)::

    setup WNS 3.7 ps  TNS 0.0 ps  (slow corner)
    hold WNS 6.5 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 5, capacitance 0
    cells 74705  cell area 10931.8 um2
    Vt mix: LVT 24448  RVT 43220  SLVT 7037 (9.4% SLVT)
    banned by the kit update: 0 instances
    detailed route: 3 violations in 5_4_eco_drc.rpt

Timing on the updated kit (``reports/asap7/mxq/kit/timing/table.txt``), func, in ps:

==========================================  ====================  ====================
figure                                      mxq-kit-eco-3         mxq-kit-eco-4
==========================================  ====================  ====================
frozen layout                               mxq-final-7           mxq-final-8
setup worst slack, SS                       -4.2                  +4.3
hold worst slack, FF                        +8.1                  +6.5
pins over the slew limit, SS                20                    5
worst slew, SS                              518.7                 332.6
pins over the slew limit, FF                13                    0
capacitance misses, SS (final report)       1                     0
router markers                              0                     3
==========================================  ====================  ====================

``signoff run signoff/mxq_eco.toml --only electrical,slack,routing -j 7 --out
build/signoff/mxq_eco_partial``: SIGNOFF FAIL on those three checks alone. Slack passes (setup
+4.3 ps at SS, hold +6.5 ps at FF, both modes). Electrical fails on slew at SS alone: 5 pins over
320 ps, worst 332.6 ps at ``_77175_/A``, then 329.8 ps at ``output2230/A``; TT and FF have none,
and capacitance has no miss at any corner. Routing fails on the three markers above (two M6
shorts and one M2 spacing, each against the shapes of a held net). ``make eco-check-top-kit``
passes: no banned instance, 1,085 of 73,504 instances changed beyond the replacements (1.48%:
621 added, 464 resized, 16 moved), supplies and macros as frozen.

The ECO's own sign-off, ``signoff run signoff/mxq_eco.toml``, was not run on this database: its
three markers fail the routing check, and its setup of +4.3 ps misses the ECO's own goal of 15 ps
of setup (``signoff/mxq_eco.toml``).
