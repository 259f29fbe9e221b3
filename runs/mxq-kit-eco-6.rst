mxq, kit-update ECO, sixth run: the launch register of the reset release
========================================================================

The top's kit-update ECO of ``mxq-kit-eco-5`` with one step more at its end
(``flow/kit/eco_kit_launch.tcl``, in the recipe of ``5_route.odb`` in ``flow/kit/kit.mk`` after the
threshold-voltage step). The step ran on the database of ``mxq-kit-eco-5`` as the recipe runs it
(same command, 8 threads), since every step before it has the same inputs; the final stage and the
timing sessions then ran by ``make eco-kit-top``.

The step
--------

In ``mxq-kit-eco-5`` the worst setup path at SS was the reset release from ``u_reset_clk.stable``
into ``u_slice3/rst_n`` (+4.3 ps against the ECO's own goal of 15 ps), and every cell on it after
the launch register was SLVT, so the threshold-voltage step, which swaps only the cells after the
launch, could not reach the goal. The new step reads the routed database with its extracted
wires, and on each setup path under 15 ps gives the launch register its SLVT twin, which keeps
its footprint, and keeps the swap only if every hold check from the register's outputs stays at
10 ps or more at SS and FF. No wire changes. Its log (``logs/asap7/mxq/kit/5_4_kit_launch.log``)::

    extracted: setup 4.3 ps (0.0 ps in all), hold 6.5 ps, 3 slew misses
    u_reset_clk.stable$_SDFF_PN0_ launches a path under 15 ps and takes DFFHQNx1_ASAP7_75t_SL (hold from it 45.9 ps)
    launch registers (1 to SLVT): setup 15.0 ps (0.0 ps in all), hold 6.5 ps, 3 slew misses

A timing session with the sign-off's SS parasitics of ``mxq-kit-eco-5`` read the same swap as
+4.25 ps before and +15.05 ps after, with the register's worst hold path (into
``u_csr.counter[2][60]``) going from 49.2 to 45.9 ps at FF.

A step that was tried and is not in the flow
--------------------------------------------

The same session first split each net with an input pin over 310 ps at SS by a buffer halfway
along its extracted wire (``slew_split.tcl``, ``BUFx4f_ASAP7_75t_SL``): ``_03503_``, ``net14562``,
``net14109``, ``store_west[1903]`` and ``store_east[1990]``, which took the estimate to no pin
over 320 ps. The buffers alone were legalized, the 10 split nets lost their wires and were
routed globally and then in detail among the kept wires, with the held nets as obstructions
(``kit_detailed_route``). The detailed route stopped twice with DRT-1231 on scan enable pins that
no change touched (``u_dispatch.g_load_queue[1].g_entry[2].entry_q[20]`` and
``u_dispatch.g_load_queue[2].g_entry[2].entry_q[65]``, as in the reroute attempt of
``mxq-kit-eco-4``); the retries took the wires off 56 and 73 nets around them. The third route
read 1,106 markers after its first pass and 349 from its fourth pass to its 24th: 192 shorts, 94
end-of-line keep-outs, 28 metal spacings and the rest cut rules, most of them between the new
buffers' nets and kept wires. The database was set aside and the split taken out of the step.

Final stage (``reports/asap7/mxq/kit/final_summary.txt``)::

    setup WNS 3.7 ps  TNS 0.0 ps  (slow corner)
    hold WNS 6.5 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 3, capacitance 0
    cells 74705  cell area 10931.8 um2
    Vt mix: LVT 24443  RVT 43219  SLVT 7043 (9.4% SLVT)
    banned by the kit update: 0 instances
    detailed route: 0 violations in 5_4_eco_drc.rpt

The final report's setup figure picks its port budgets' reference register before it reads the
wires (README, known weaknesses); the timing sessions read them as the sign-off does.

Timing on the updated kit (``reports/asap7/mxq/kit/timing/table.txt``), func, in ps:

==========================================  ====================  ====================
figure (func, updated kit)                  mxq-kit-eco-5         mxq-kit-eco-6
==========================================  ====================  ====================
setup worst slack, SS                       +4.3                  +15.0
hold worst slack, FF                        +6.5                  +6.5
pins over the slew limit, SS                3                     3
worst slew, SS                              325.9                 325.9
pins over the 296 ps slew target, SS        21                    21
capacitance misses                          0                     0
router markers                              0                     0
==========================================  ====================  ====================

``make eco-check-top-kit`` passes: 1,091 of 73,504 instances changed beyond the replacements
(1.48%: 621 added, 470 resized, 16 moved), supplies and macros as frozen.

``make handoff`` then wrote both states again, 37 files, the top's after-state views from this
database (manifest at commit 212ed43, clean tree).

Sign-off
--------

``signoff run signoff/mxq_eco.toml -j 7 --out build/signoff/mxq_eco``, 58 minutes, with the
ECO's setup goal row taken out of the pending list before it started::

    SIGNOFF OPEN mxq_eco (not signed off): 28 passed; open: electrical, goals, record; not applicable: antenna, rebuilt, faults

The ECO's own setup goal passes (``setup_slack_ns`` 0.015046 against at least 0.015, the reset
release into ``u_slice3/rst_n``); goals stays open on the row throughput alone (53.39 against
56). Electrical is open on the same three slew pins at SS in both modes (worst 325.9 ps), and the
record waits for a run whose checks pass. Hold +6.5 ps at FF, routing with no marker, DRC (on the
deck's 216 of 1,080 windows), LVS, IR drop 1.69% on VDD and 1.76% on VSS, 165.5 mW, the frozen
ports, pins, outline and layers, the bench, gate-level simulation and mutants pass.
