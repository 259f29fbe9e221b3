mxq, kit-update ECO, third run: on the mended RTL's layout
==========================================================

The top's kit-update ECO (``make eco-kit-top``, 8 threads) on a copy of the routed top of
``mxq-final-7`` (``frozen.odb``), with the slice's views, GDS and report after its own kit-update
ECO (``mxq_slice-kit-eco-2``), and with the kit scripts of commit c2f147c: the clock nets of the
changed cells are routed again with their signal nets (commit 7abb30f), and the last session reads
the wires before the project's SDC, as the sign-off does, and repairs hold by slower twins after
setup.

Replacements and repairs (``5_4_kit_eco.log``, 21.5 minutes): 609 banned instances replaced, each
four-input AOI or OAI by its AO or OA cell and an ``INVx1`` in its own Vt, each of the 22
``CKINVDCx5p33`` by a ``CKINVDCx8`` (1,196 instances placed anew). On the frozen database extracted
with the updated rules, after the replacements: setup -62.2 ps at SS, hold +4.3 ps at FF, 39 pins
over 320 ps. Slew repair, setup repair to +18.4 ps at SS and hold repair to +8.7 ps at FF, on the
estimate (988 instances added, 854 resized, 98 moved against the frozen database). 3,502 nets lost
their wires and were routed again globally; 2,093 held nets as frozen.

Detailed route (``5_4_kit_eco_route.log``, 43.0 minutes, 15.5 GB at its peak): 69,114 signal nets
routed along their guides, 908 held nets held out with 26,174 of their shapes as obstructions and
1,185 held wires copied and put back; the router ended with 0 markers.

Threshold voltage (``5_4_kit_vt.log``): the routed database extracted with the updated rules read
setup -80.0 ps at SS (TNS -397.8 ps), hold +8.1 ps and 35 slew misses. 11 passes took 402 cells
to SLVT and setup to -4.2 ps, on one endpoint, ``u_scoreboard.base_pass_q[1]``; the hold step
swapped nothing (hold +8.1 ps).

The updated kit's timing before and after (``reports/.../kit/timing/table.txt``, one corner a
session), func:

=====================================  =========================  =====================
figure                                 frozen, updated kit        after the ECO
=====================================  =========================  =====================
setup worst slack, SS                  -14.0 ps (2 endpoints)     -4.2 ps (1)
hold worst slack, SS / FF              +26.8 / +7.8 ps            +28.9 / +8.1 ps
worst slew, SS                         521.0 ps, 39 pins > 320    518.7 ps, 20 pins > 320
clock insertion, latest, SS / FF       575.1 / 372.5 ps           576.1 / 373.3 ps
=====================================  =========================  =====================

The ECO's own check (``make eco-check-top-kit``) passes: no banned instance, 968 of 73,160
instances changed beyond the replacements (1.32%: 401 added, 567 resized, 17 moved), both supply
nets' special wires and vias and all seven macros as frozen.

Sign-off (``signoff run signoff/mxq_eco.toml -j 7 --out build/signoff/mxq_eco``): SIGNOFF FAIL,
27 checks passed, among them frozen (8 items), LVS, routing (no open net), DRC, IR (VDD 1.69%, VSS
1.76%), bench, gatesim and the slice's level. Failed: slack (setup -4.2 ps at SS in func from
``u_execute.done_id_q[0]`` to ``u_scoreboard.base_pass_q[1]``, 1 of 24,180 endpoints; hold +8.1 ps
at FF), electrical (20 pins over 320 ps at SS, worst 518.7 ps at ``wire25589/A``, 9 at TT and 13 at
FF; ``_46337_/Y`` at 23.37 fF against 23.04 fF), goals (that setup against the ECO's own +15 ps,
and the row throughput), and record (no row of ``mxq_eco`` in runs/signoff.csv, which waits for a
run whose checks pass).

Reading. Against ``mxq-kit-eco-2`` on the earlier layout (setup -11.5 ps, 49 slew misses, two open
clock nets), LVS and routing now find no open net, since the replaced clock inverters' nets are
routed again. The setup miss is again a ``base_pass_q`` endpoint of the scoreboard, on a path with
no LVT or RVT logic cell left to swap. The slew misses are mostly the nets that already missed
before the ECO (16 on the installed kit, ``mxq-signoff-6``), with the updated kit's higher wire
capacitance; one output also goes over its capacitance limit (23.37 fF against 23.04 fF at SS).
