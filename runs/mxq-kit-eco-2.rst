mxq, kit-update ECO, second run: on the closing database
========================================================

The top's kit-update ECO (``make eco-kit-top``, 8 threads) on a copy of the routed top of
``mxq-final-6`` (``frozen.odb``), with the slice's views, GDS and report after its own kit-update
ECO, and with the commit's new last step: setup by threshold voltage on the extracted wires of
the ECO's detailed route (``flow/kit/eco_kit_vt.tcl``, ``flow/common/vt_setup.tcl``).

Replacements and repairs (``5_4_kit_eco.log``, 20.6 minutes): 781 banned instances replaced, each
four-input AOI or OAI by its AO or OA cell and an ``INVx1`` in its own Vt, each ``CKINVDCx5p33``
by a ``CKINVDCx8`` (1,546 instances placed anew). On the frozen database extracted with the
updated rules, after the replacements: setup -65.2 ps at SS, hold +8.3 ps at FF, 23 pins over
320 ps. Slew repair to 320 ps, setup repair to +20.5 ps at SS, hold repair to +10.0 ps at FF, on
the estimate. 4,026 nets routed again globally; 2,103 held nets as frozen.

Detailed route (``5_4_kit_eco_route.log``, 35.2 minutes, 14.7 GB at its peak): 68,409 signal nets
routed along their guides, 918 held nets held out with 26,085 of their shapes as obstructions and
1,185 held wires copied and put back; the router ended with 0 markers.

Threshold voltage (``5_4_kit_vt.log``): the routed database extracted with the updated rules read
setup -78.5 ps at SS (TNS -497.7 ps), hold +6.1 ps and 49 slew misses. 17 passes took 330 cells to
SLVT and setup to -11.5 ps (TNS -21.4 ps). The two endpoints left are the scoreboard's
``base_pass_q[2]`` and ``[3]``, on paths with no LVT or RVT logic cell left.

The updated kit's timing before and after (``reports/.../kit/timing/table.txt``, one corner a
session), func:

=====================================  =========================  =====================
figure                                 frozen, updated kit        after the ECO
=====================================  =========================  =====================
setup worst slack, SS                  -19.9 ps (2 endpoints)     -11.5 ps (2)
hold worst slack, SS / FF              +23.9 / +8.3 ps            +22.3 / +6.1 ps
worst slew, SS                         433.6 ps, 23 pins > 320    523.1 ps, 49 pins > 320
clock insertion, latest, SS / FF       595.3 / 389.7 ps           596.9 / 389.9 ps
=====================================  =========================  =====================

The ECO's own check (``make eco-check-top-kit``) passes: no banned instance, 825 of 72,674
instances changed beyond the replacements (1.14%: 379 added, 446 resized, 17 moved), both supply
nets' special wires and vias and all seven macros as frozen.

Own checks on the ECO'd pair, extracted and timed with the updated kit (``make
check-flat-timing-eco check-clock-tree-eco``): flat timing fails on func setup at SS (-13.61 ps,
TNS -60.10 ps); hold passes (+2.56 ps at FF in func, +2.62 ps in shift). The flat clock tree fails
on insertion at SS, 596.9 ps against 595 ps (584.9 ps before the ECO), with skew 55.7 ps; at FF it
reads 391.6 ps and 39.5 ps.

Sign-off (``signoff run signoff/mxq_eco.toml -j 6 --out build/signoff/mxq_eco``): SIGNOFF FAIL,
23 checks passed. Failed: electrical (49 pins over 320 ps at SS, worst 523.1 ps at ``_60095_/A1``; 37 at TT and FF),
slack (setup -11.5 ps at SS from ``u_execute.done_id_q[2]`` to ``u_scoreboard.base_pass_q[2]``, 2
endpoints; hold passes), goals (that setup against the ECO's own +15 ps, and the row throughput),
parasitics, lvs and routing (the two open clock nets below), record (no row of ``mxq_eco`` in
runs/signoff.csv), and frozen, which stopped on the configuration: its ``keep`` list named
``layers``, which is a key of its own. With ``keep`` corrected, ``signoff run signoff/mxq_eco.toml
--only frozen -j 4 --out build/signoff/mxq_eco_frozen`` passes (8 items: ports, pins, pin order,
outline, and V7, M8, V8 and M9 as frozen). IR (VDD and VSS), DRC, grid, bench, equivalence and the
rest pass.

Two clock nets are open after the ECO (lvs opens, and no parasitics on them):
``clknet_4_13_0_u_l2_if.g_band[1].response_clk`` and ``clknet_4_15_0_...``. Their dummy loads
``clkload502`` and ``clkload504`` were ``CKINVDCx5p33`` cells, which the ECO replaces by the wider
``CKINVDCx8`` and places anew (moved from (261.63, 142.29) to (264.28, 143.37) um and from
(264.60, 142.02) to (264.60, 143.64) um). The ECO routes again only the signal nets of the cells
that it changes (``kit_signal_nets`` in ``flow/kit/replace.tcl``), and the detailed route keeps
every clock net's wire, so these two clock nets kept wires that no longer reach the moved pins.
The fix, to route the clock nets of the moved cells again as well, has not run.

Reading. The repairs reached +20.5 ps on their estimate and the detailed route of every signal net
gave back 99 ps, more than in the flow's own rounds; the threshold-voltage step took back 67 ps of
it. The slew misses rose from 23 to 49 on the routed wires, where the estimate had none. The ECO
misses its setup target (+15 ps), the slew limit and the flat insertion limit, and leaves two clock
nets open, so the top is not signed off after the ECO.
