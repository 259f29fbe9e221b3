mxq, kit-update ECO, fifth run: longer detailed route, SLVT drivers for slew
============================================================================

The top's kit-update ECO (``make eco-kit-top``, 8 threads) on the same copy of the routed top of
``mxq-final-8`` as ``mxq-kit-eco-4``, with the kit scripts of commit 7ecfb08 and the slice's views
of ``mxq_slice-kit-eco-4``. New against ``mxq-kit-eco-4``:

- The detailed route runs up to 24 iterations (10 before). In ``mxq-kit-eco-4`` the markers fell
  from 8 to 3 in its ninth pass, a stubborn-tiles pass, and stayed at 3 when it stopped at ten.
- After setup by threshold voltage, the last step gives the driver of each pin still over
  296 ps on the extracted route its SLVT twin, which keeps its footprint. Those drivers are held
  while hold is repaired. In ``mxq-kit-eco-4`` the route of every signal net grew ``net14109``
  from 19.9 to 30.1 fF (frozen and final SPEF), and ``_77175_/A`` went from 203.4 to 332.6 ps.

The repairs (``eco_kit.tcl``, 25.2 minutes) gave the lines of ``mxq-kit-eco-4`` again, word for
word: 1208 instances added, 847 resized and 97 moved against the frozen database, 3813 nets
routed again.

Route (``eco_kit_route.tcl``, 46.6 minutes), markers after each pass::

    46236 5113 3274 218 28 14 14 8 8 3 3 2 2 2 2 0

It stopped at the sixteenth pass with **no marker** (``5_4_eco_drc.rpt``).

Threshold voltage on the extracted route (``eco_kit_vt.tcl``)::

    extracted: setup -35.1 ps (-271.8 ps in all), hold 6.5 ps, 15 slew misses
    threshold voltage, pass 10 (10 cells to SLVT): setup 4.3 ps (0.0 ps in all), hold 6.5 ps, 5 slew misses
    303 cells to SLVT for setup, 0 choices kept back by hold
    place14597 (BUFx2_ASAP7_75t_L) drives g_merge[1].u_store_merge/u_request_gate.u_cell_split1/ENA at 302.2 ps and takes BUFx2_ASAP7_75t_SL
    g_merge\[0\].u_store_merge/_0337_ (INVx1_ASAP7_75t_R) drives output2303/A at 307.9 ps and takes INVx1_ASAP7_75t_SL
    place14572 (BUFx3_ASAP7_75t_L) drives output2230/A at 329.8 ps and takes BUFx3_ASAP7_75t_SL
    place14119 (BUFx3_ASAP7_75t_L) drives _77175_/A at 334.4 ps and takes BUFx3_ASAP7_75t_SL
    load_slew25496 (BUFx16f_ASAP7_75t_L) drives u_slice1/acc_wdata[177] at 302.7 ps and takes BUFx16f_ASAP7_75t_SL
    slew, 5 drivers to SLVT: setup 4.3 ps (0.0 ps in all), hold 6.5 ps, 3 slew misses
    0 cells to a slower threshold voltage for hold

Three pins stay over 320 ps at SS (``reports/asap7/mxq/kit/timing/final_slow/slew.txt``)::

    g_merge[2].u_store_merge/_0608_/A     320.00  325.87   -5.87 (VIOLATED)
    _77175_/A                             320.00  322.93   -2.93 (VIOLATED)
    g_merge[3].u_store_merge/_0654_/B     320.00  320.04   -0.04 (VIOLATED)

The two store merge nets (``store_west[1903]``, ``store_east[1990]``) have SLVT drivers already
(``AND2x2`` and ``AO21x2``), at 275.4 and 267.0 ps on the frozen wires, under the repairs' 280 ps,
and their new routes are 10% and 14% more capacitive. ``place14119`` is now SLVT, and a larger
size would move its pins off the route. Only a new size and an incremental route could
take these three, and every incremental route of the top has failed.

The worst setup path is the reset release from ``u_reset_clk.stable`` into ``u_slice3/rst_n``
(+4.3 ps). Every cell on it after the launch flop is SLVT, and its wires are long repeater
stages between the reset synchronizer and slice 3, so the threshold-voltage step cannot reach the
ECO's own goal of 15 ps.

Final stage (``reports/asap7/mxq/kit/final_summary.txt``)::

    setup WNS 3.7 ps  TNS 0.0 ps  (slow corner)
    hold WNS 6.5 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 3, capacitance 0
    cells 74705  cell area 10931.8 um2
    Vt mix: LVT 24444  RVT 43219  SLVT 7042 (9.4% SLVT)
    banned by the kit update: 0 instances
    detailed route: 0 violations in 5_4_eco_drc.rpt

==========================================  ====================  ====================
figure (func, updated kit)                  mxq-kit-eco-4         mxq-kit-eco-5
==========================================  ====================  ====================
setup worst slack, SS                       +4.3                  +4.3
hold worst slack, FF                        +6.5                  +6.5
pins over the slew limit, SS                5                     3
worst slew, SS                              332.6                 325.9
pins over the 296 ps slew target, SS        25                    21
capacitance misses                          0                     0
router markers                              3                     0
==========================================  ====================  ====================

``make eco-check-top-kit`` passes: no banned instance, 1,090 of 73,504 instances changed beyond
the replacements (1.48%: 621 added, 469 resized, 16 moved), supplies and macros as frozen.

``signoff run signoff/mxq_eco.toml -j 7 --out build/signoff/mxq_eco``, 50 minutes, the ECO's
first full sign-off::

    SIGNOFF FAIL mxq_eco (not signed off): 28 passed; failed: electrical, goals; open: record; not applicable: antenna, rebuilt, faults

Electrical fails on the three slew pins above at SS (both modes), and goals on the ECO's own
setup goal (0.004255 ns against at least 0.015 ns). Their pending rows were added while the run
was going, and the command reads the list when it starts, so they did not count. The row
throughput goal and the record were on their rows. Everything else passes: setup +4.3 ps at SS
and hold +6.5 ps at FF in both modes, routing with no marker, DRC (on the deck's 216 of 1,080
windows), LVS, IR drop 1.69% on VDD and 1.76% on VSS, 165.5 mW, the frozen ports, pins, outline
and layers, and the bench, gate-level simulation and mutants.

With the rows in place, ``signoff run signoff/mxq_eco.toml --only electrical -j 3 --out
build/signoff/mxq_eco_keys`` read electrical as open on its row (SIGNOFF PARTIAL, open:
electrical).

The full sign-off again, reading the rows (``signoff run signoff/mxq_eco.toml -j 7 --out
build/signoff/mxq_eco``, 68 minutes)::

    SIGNOFF OPEN mxq_eco (not signed off): 28 passed; open: electrical, goals, record; not applicable: antenna, rebuilt, faults

Electrical is open on the three slew pins at SS in both modes, goals on the ECO's setup goal
(0.004255 ns against 0.015 ns) and the row throughput (53.39 against 56), and the record waits for
a run whose checks pass. The same 28 checks pass with the same figures as the first run.
