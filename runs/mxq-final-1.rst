mxq, first ECO and final stage: routed database and GDS
=======================================================

The ECO stage and the final stage on the routed database of ``mxq-route-8``, on 8 threads.

ECO stage (``eco.tcl``, ``eco_timing.tcl``):

- hold, on the extracted wires at FF: 65 register inputs below 0 ps, 141 BUFx2 ahead of them;
  none was left out for want of setup slack;
- the incremental route of the new nets ended after its 10 passes with 8 markers, all M2
  spacing between the clock trunk's nets (``clock_trunk_*``, ``clock_slice_*``) and a supply
  rail or a neighbour, at the trunk buffers' pins (``5_4_eco_drc.rpt``). The full route before it
  had none;
- slew: 192 drivers of nets over the slew limit, 153 moved to the next faster Vt, 39 already
  SLVT (``FLW-0963``).

The stage first stopped in its slew step, which looked drivers up by STA's name, whose brackets
are escaped. After that fix the stage was resumed at that step, on the database that its hold
and routing steps had written, and its stamp was then written for the fixed script: the fix
changes only the name lookup of the slew step, which the earlier steps do not run.

Final stage: fill, the final report and the GDS with the four slices' GDS merged. The flow's own
drop analysis in the final report stopped on VSS (``PSM-0069``): the bottom rail of the empty
rows beside the slices lies on the die's south edge, where the grid gave it no via to the
straps. ``flow/mxq/final_pre.tcl`` takes those rail pieces and the port's shapes at their ends
off (14 shapes; no cell stands on them), but the analysis still reported two 18 nm pieces at the
die's corners that the database no longer holds, so the top's final report leaves the drop to
sign-off's ``ir`` check.

The final report, with the SPEF read once (the stock report)::

    setup WNS -57.9 ps  TNS -785.0 ps  (slow corner)
    hold WNS -3.7 ps  TNS -81.4 ps  (fast corner, propagated clocks)
    limit violations: slew 159, capacitance 0
    clock insertion at SS, late: min 312.6  max 559.2  mean 526.0 ps  skew 246.6 ps  (10241 sinks)
    macro clock pins at SS, late: 407.5, 405.3, 403.2, 327.8, 326.3, 324.4, 312.6 ps
    cells 68516  cell area 9228.5 um2  macro area 62942.5 um2  core 105559.2 um2  utilization 68.4%
    Vt mix: LVT 21255  RVT 41330  SLVT 5931 (8.7% SLVT)
    detailed route: 8 violations in 5_4_eco_drc.rpt

The worst setup path is that of ``mxq-route-8`` (``u_sequencer.credits[2]`` to
``u_sequencer.read_addr[21]``, capture clock 81 ps before launch). The ECO stage has no setup
repair. The three SDFHx1 that the slew step moved to SLVT are cells that the kit update bans.

Picture: ``runs/mxq.png`` (``make picture-top``).

Stage stamps: the top's hooks of detailed routing and fill first stood in ``config.mk``, which
is an input of synthesis, and moved to ``flow/mxq/droute.mk``. The stamps from synthesis to
detailed routing were then written again for the new files without rerunning those stages, since
only detailed routing and fill read those hooks. A clean build runs every stage.
