# prestwick-MXQ

MXQ is the matrix access-execute queue unit of a server processor. Each four-core cluster drives its
matrix engine through it: the cores push 128-bit tile instructions and 64-bit scalars into
credit-based queues, and MXQ splits the stream into an access side, which moves 64-byte tile rows
between the L2 and a 32 KiB tile store, and an execute side, which hands operations to the engine
and lets it read and write tile rows over four lanes. A scoreboard on the 32 tile slots orders the
two sides, so loads run ahead of compute. The block is a top level `mxq` with four hardened
`mxq_slice` partitions and 19 SRAM macros, on ASAP7 at 900 MHz.

![routed mxq with its four slices, on the current RTL, before its kit-update ECO (run mxq-final-8, third ECO round of commit 629f9cd)](runs/mxq.png)

The specification is in doc/: the plan (doc/plan.rst), the interface specification
(doc/interface.rst), the design review (doc/design_review.rst) and the integration notes
(doc/integration.rst).

## Status

The block is **not signed off**. The top's sign-off on the current layout, `signoff run
signoff/mxq.toml` on the routed top of mxq-final-8 (mxq-signoff-7, on the database of the flow of
commit 629f9cd), ended in **SIGNOFF OPEN**: 28 checks passed, among them setup (+20.5 ps at SS),
hold (+8.4 ps at FF), electrical (no pin over the 320 ps slew limit, worst 309.5 ps at SS),
routing, DRC, LVS, IR (VDD 1.68%, VSS 1.75%) and the slice's level, and no check failed. Two stay
open, each on its pending row: the row throughput goal (53.39 against 56), and the record, which
waits for a run whose checks all pass.

The current RTL is that of commit 54621ea: the register handshake between hclk and clk no longer
rewinds its toggles on a reset, so a short reset of either domain cannot replay a register access,
and the AHB slave is idle from the second hclk edge of `hresetn` whatever state it powered up in
(plan section "Clocks and crossings"). The slice's RTL did not change. The top was laid out again
on it from an empty build folder: mxq-place-16, mxq-route-15 (global route without overflow,
detailed route without markers) and the first and second ECO rounds of mxq-final-7; then the
third ECO round and final stage of mxq-final-8, which read the slice through its views with slew
tables, repaired slew on the second round's extracted wires and routed every signal net again
(final report: setup +6.5 ps at SS, hold +8.4 ps at FF, no slew or capacitance miss, no router
marker). The picture above is that layout. Every figure of the top below is of this layout unless
a row names another run. The layout of mxq-final-7, whose third round is the threshold-voltage
round of commit 0cce2dc (`flow/mxq/eco3.tcl` at that commit, on the second round's route), is
superseded, as is that of the RTL of commit 7428944 (mxq-final-6, mxq-signoff-5).

The slice is signed off before and after the kit-update ECO, on the GDS that the top reads. The
project's own checks pass on the routed pair (mxq-final-8 with the slice of the same build): flat
timing, the flat clock tree, floorplan, Vt, scan shift and four-state. The kit-update ECO of the
top, the hand-off views and the release are described under "What is open".

What changed for closure, in the flow of the commit that carries this file:
- The slice's timing views that the top's last ECO round, its final stage, its sign-off, the
  kit-update ECO and the hand-off read give each input's setup and hold constraint as a table of
  the arriving slew, each value from the slice session's own checks with the SDC's derates, and a
  320 ps slew limit on each input (`make tables-slice`, `flow/scripts/slew_tables.py`, design
  review K20 and K14). `write_timing_model`'s single constraint, at no slew and no derate, read
  `acc_wdata[116]` of slice 3 at 19.5 ps where the slice's checks give 38.1 ps, and flat timing
  failed there by 21.26 ps while every repair and the sign-off passed it (mxq-final-7). The
  stages before the third ECO round still read the scalar views, which came out byte for byte as
  before, so their stamps hold until the next full run of the top.
- A third ECO round of the top (`eco3-top`, design review K19 and K21) repairs on the second
  round's extracted wires with those views: setup by threshold voltage, slew to 280 ps by the
  resizer and then by a buffer halfway along each routed net still over it
  (`flow/common/slew_split.tcl`), setup and hold repair (`flow/mxq/eco3_repair.tcl`); it routes
  every signal net again along its guide (`eco3_route.tcl`) and then repairs setup and hold by
  threshold voltage alone on the new route's extracted wires (`eco3.tcl`), reading them before
  the project's SDC, as the sign-off does (`read_routed_timing` and `hold_by_threshold` in
  `flow/common/vt_setup.tcl`). In mxq-final-8: 34 split buffers, 345 cells changed, 0 router
  markers, setup +8.4 ps extracted and +20.9 ps after 56 SLVT swaps, no slew miss. The top's
  kit-update ECO splits its slew nets the same way on the frozen layout's extracted wires, to
  280 ps, with capacitance 10% under its limit, routes in detail for up to 24 iterations, and
  ends with the same threshold-voltage step, after which the driver of each pin still over 296 ps
  on the new route takes its SLVT twin (`flow/kit/eco_kit_vt.tcl`); last, the launch register
  of each path still under the ECO's 15 ps setup goal takes its SLVT twin where every hold check
  from it keeps 10 ps (`flow/kit/eco_kit_launch.tcl`), since the threshold-voltage step swaps
  only the cells after the launch.
- The third round also renames the names with a bus bracket that is not escaped
  (`flow/mxq/legal_names.tcl`): the first round names the buffer of a bare input port after the
  port, and the SPEF reader found no such net, so that net went untimed and sign-off refused the
  SPEF (runs/mxq-final-7.rst).
- The kit-update ECO routes again the clock nets of the cells that it changes as well as their
  signal nets (`kit_changed_nets` in `flow/kit/replace.tcl`), so a replaced clock inverter that
  legalization moves keeps its clock nets connected.
- The top's grid on M8 and M9 carries four times the floorplan's straps, added in the third round
  (`flow/mxq/grid_straps.tcl`, design review K18), since sign-off counts each slice at its own
  run's power (35.0 mW) and the grid had been sized for the top's cells alone. Each bump is taken
  as a 16 um pad that feeds the straps beneath it (doc/integration.rst, Power;
  `signoff/scripts/bump_sources.py` writes the feed points).
- The VDD cut stack beside `_12310_` that the sign-off's routing check and DRC marked on the
  layout of commit 7428944 was removed in that layout's third round. That block now stands in
  `flow/mxq/eco3_cut_stack.tcl`, outside the build and CI. It belongs to the layout of commit
  7428944, whose `flow/mxq/eco3.tcl` runs it; the current layout has no such spot. The third
  round of the superseded layout of mxq-final-7 is `flow/mxq/eco3.tcl` of commit 0cce2dc.
- The slices stand on a lane strip of 12 top rows above the die's south edge, 135.0 um apart. Each
  lane port stands on the die's edge straight under its slice pin, with a port buffer of the top's
  own in the strip, so every port of the top has a cell and a wire of its own. The core is a row
  inside the die, and every rail of the strip has its via stacks to the straps
  (`make check-floorplan-final` checks both).
- The slice's pins are placed by rule, each bus in bit order at a fixed pitch (doc/integration.rst
  gives the lane's order), and every port buffer of the slice stands beside its pin. The slice's
  lane budgets take the strip's 30 ps (480 ps).
- `clk` enters on the west edge, and the top's tree is designed from there: a balanced trunk of
  BUFx16f on a 0.160 um M6 and M7 rule (a width the deck allows) to three taps a slice, with every
  register, queue macro clock pin and slice pin (counting the slice's own tree) balanced at the
  tree stage. Each clock gate's registers are split into 45 um squares, each with a copy of the
  gate (mxq-cts-11).
- Each store merge stands in an 8.1 um band above its slice, each cell over the slice pin of the
  beat bit that it carries (mxq-route-11).
- The slice tap nets route as signals and the trunk's wide rule is off during global routing
  (mxq-route-9); detailed routing, and the ECO's, are held to M2 to M7.
- Scan inputs and the queue macros' write pins that miss hold get buffer chains before and on the
  global routes, a macro pin's chain within its setup.
- The first ECO round repairs slew to 296 ps and setup on the extracted wires, before its hold
  step, with the kit's 320 ps as the design's slew limit where slices stand (design review K14).
  The second (`eco2-top`) repairs on the first round's routed wires. Each routes every signal net
  again in detail, since each route around kept wires stopped with DRT-1231 (mxq-route-13,
  mxq-final-2).
- The route stage's strap trim keeps the rails' via arrays (design review K15), and its blockages
  close the 1.08 um strips inside each slice's sides (K16).
- The clock trunk's wires come through the ECO rounds as the route stage made them: the first
  round copies them and puts them back after its route, the second round and the kit-update ECO
  hold the nets out of the route with their shapes as obstructions (`flow/common/wire_hold.tcl`,
  design review K17).
- A row-major or transposed TSTORE that waits for write credits or tags under a read stream is
  bounded (114 and 131 cycles) and tested (`stores`, which fails on the earlier RTL).
- The transposed goal is measured on a stream of transposed loads and stores, as the
  specification defines it (34.93 against at least 32).

`mxq_slice` (mxq_slice-final-5, runs/mxq_slice-final-5.rst), rebuilt from an empty build folder
three times with the same figures (the third in mxq-place-16): setup +95.9 ps at SS and hold +13.5 ps at FF in the flow's final
report, no router or DRC marker. `signoff run signoff/mxq_slice.toml` on the GDS that the top
reads ended in **SIGNOFF PASS** (29 checks passed, 5 not applicable), with setup +95.9 ps at SS and
hold +13.5 ps at FF in both modes, worst slew 293.2 ps, IR drop 0.28% and 35.0 mW on the
workload. Its figures are in runs/signoff.csv. The same run on the rebuild of mxq-place-16, with
the testbench of commit c539d13, ended in **SIGNOFF PASS** again with the same figures.

The slice's kit-update ECO (`make eco-kit-slice`, runs/mxq_slice-kit-eco-2.rst) on a copy of
that frozen database, run with the kit scripts of commit 7abb30f, which route the clock nets of the
replaced clock inverters again: the 29 banned instances replaced, 10 slew buffers, 0.02% of the
instances changed beyond the replacements, setup +70.1 ps and hold +13.3 ps on the updated kit.
`signoff run signoff/mxq_slice_eco.toml` on it ended in **SIGNOFF PASS** (30 passed, 4 not
applicable), and the ECO's own checks pass and fail each of their four bad inputs (`make
eco-check-slice-kit eco-check-bad`). Run again with the kit scripts of commit 629f9cd
(mxq_slice-kit-eco-3), it gave the same figures and the same GDS, and its views for the top's ECO
now have slew tables; its sign-off passed again (SIGNOFF PASS, 30 passed). With the kit scripts of
commit 7ecfb08 (mxq_slice-kit-eco-4) its route stopped at the fourth iteration without a marker as
before, the GDS came out the same record for record, and its sign-off passed again (SIGNOFF PASS,
30 passed).

The top's kit-update ECO (`make eco-kit-top`, runs/mxq-kit-eco-5.rst and runs/mxq-kit-eco-6.rst)
on a copy of mxq-final-8, with the kit scripts of commit 212ed43, replaced the 609 banned
instances, repaired on the frozen wires and routed every signal net again; the route ended
without a marker at its sixteenth pass, and the last step gave the reset synchronizer's output
register, which launches the worst path, its SLVT twin. On the updated kit it reads setup +15.0 ps
at SS and hold +6.5 ps at FF, no capacitance miss and 3 pins over the 320 ps slew limit at SS
(worst 325.9 ps), with 1.48% of the instances changed beyond the replacements (`make
eco-check-top-kit` passes). Its full sign-off, `signoff run signoff/mxq_eco.toml` (mxq-kit-eco-6),
ended in **SIGNOFF OPEN**: 28 checks passed (setup +15.0 ps, which meets the ECO's own goal of 15
ps, hold, routing, DRC, LVS, IR at 1.69% and 1.76%, the frozen ports, pins and layers among them)
and none failed; electrical is open on the 3 slew pins, goals on the row goal alone, and the
record waits for a run whose checks pass, each on its pending row.

The figures below come from the runs named (records in runs/). The slice's are from
mxq_slice-final-5; the top's routed figures are from mxq-final-8 and mxq-signoff-7, made with the
flow of commit 629f9cd on the second ECO round of mxq-final-7 (mxq-route-15, mxq-place-16).

| target (the specification's) | measured | run | state |
|---|---|---|---|
| 900 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty: slice | setup +95.9 ps (sign-off, both modes) | mxq_slice-final-5 | **met** |
| hold at FF, 10 ps uncertainty: slice | +13.5 ps (sign-off) | mxq_slice-final-5 | **met** |
| the same: top | setup +20.5 ps at SS, hold +8.4 ps at FF (sign-off, both modes); flat func setup +20.93 ps at SS, hold +8.43 ps at FF (`make check-flat-timing`) | mxq-signoff-7, mxq-final-8 | met |
| routed without router markers, DRC and LVS clean | slice clean; top: 0 markers in the sign-off's routing check, DRC clean on the 216 of 1,080 windows that the deck ran, LVS clean | mxq_slice-final-5, mxq-signoff-7 | met |
| slew at most 320 ps | slice 293.2 ps; top 309.5 ps at SS, no pin over | mxq_slice-final-5, mxq-signoff-7 | met |
| clock insertion at most 595 ps, skew 100 ps, flat, at SS and FF | 565.3 ps at SS, 367.4 ps at FF; skew 46.4 and 33.9 ps (`make check-clock-tree`) | mxq-final-8 | met |
| SLVT at most 25% of cells | slice 18.9%, top 8.8% (routed) | mxq_slice-final-5, mxq-final-8 | met |
| slices start at 53% utilization | 53.0% | mxq_slice-final-5 | met |
| channels between slices at most 12 um | 10.33, 10.19 and 10.33 um | mxq-place-13 | met |
| die area (goal): slice 15,561 um2, top 105,560 um2 | 15,560 and 105,559 um2 (the outlines fixed at RTL freeze) | both levels | met |
| static IR drop 3% per rail (1% slice, 2% top) | slice 0.28%; top 1.68% on VDD and 1.75% on VSS, each slice at its own run's 35.0 mW | mxq_slice-final-5, mxq-signoff-7 | met |
| row bytes per cycle at least 56 | 53.39 (53.86 before the store-wait bound) | bench `workload` | **missed** after four attempts, runs/bench-workload.rst |
| engine bytes per cycle at least 56 | 56.42 | bench `workload` | met |
| transposed bytes per cycle at least 32 | 34.93 on the stream of transposed moves (30.06 in the mixed workload, no goal) | bench `workload` | met |
| kit-update ECO and hand-off | slice: SIGNOFF PASS on the updated kit (setup +70.1 ps, hold +13.3 ps); top: the ECO on mxq-final-8 reads setup +15.0 ps at SS (the ECO's own goal: 15 ps, met) and hold +6.5 ps at FF, 3 pins over the slew limit at SS (worst 325.9 ps), no capacitance miss and no router marker; `signoff run signoff/mxq_eco.toml`: SIGNOFF OPEN, 28 passed, open on slew, the row goal and the record; its own change check passes (1.48% changed); `make handoff` wrote both states, 37 files, from mxq-final-8 and mxq-kit-eco-6 (with the slice's of mxq_slice-final-5 and mxq_slice-kit-eco-4) | mxq_slice-kit-eco-4, mxq-kit-eco-6 | slice met, top **missed** |

Function and logic, from mxq-signoff-7 (the RTL and testbench of commit 21e8c65, unchanged since):
design and bench pass (16 runs at the top), coverage is
100% of lines (1,072) and branches (431), and the mutant check passes (29 of 30 overall and 20 of 20 in control logic; tb/README.rst
lists the survivor, an equivalent mutant). `make bench-bad-engine` shows the lane-write assertion
firing on an engine that writes after a reset. The Murphi models pass (`make model`, 2.79 and 2.38
million states). The pipeline model holds the accumulation chains, the aging of TSTORE rows against
fills at a scaled-down limit and the credits that the model's own loads keep, but not the aging of
drains or TZERO rows, nor a read stream that keeps the last credit.

The project's own checks on the routed pair of mxq-signoff-7 (mxq-final-8 with the slice of the
same build, both at SS and FF) pass: the floorplan rules, the Vt mix (slice 18.9%, top 8.8% SLVT),
flat timing of both netlists with their extracted wires (func setup +20.93 ps at SS and hold +8.43
ps at FF; shift setup +107.37 ps, hold +8.52 ps), the flat clock tree (insertion 565.3 ps at SS
and 367.4 ps at FF, skew 46.4 and 33.9 ps), the scan shift through all 21 chains of the top and
the slice's four (`make check-scan`) and the four-state check (574 samples, every register read
answered). Each check fails on its bad input (`make own-checks-bad`, run again
on these databases: 6 of 6).

Known weaknesses, besides the open rows above:
- The top's hold at FF passes by 8.4 ps in sign-off and 8.43 ps flat. The third round's
  hold step (`hold_by_threshold`) swapped no cell in mxq-final-7 or mxq-final-8, since hold
  already read +6.9 and +8.6 ps there; it has not yet been seen to repair a miss.
- The top's kit-update ECO meets its own setup goal by 0.05 ps (0.015046 ns against 0.015 ns in
  the sign-off of mxq-kit-eco-6), on one path, the reset release into slice 3; the launch step
  that takes it there swapped one register, and every cell after it was SLVT already.
- The slice's views with slew tables take their input constraints from the slice session with an
  ideal clock edge at the slice's clock pin, where the top delivers about 22 ps of slew, so they
  read an input's setup a few ps harder than flat timing and its hold a few ps easier (setup 4.2
  ps harder at `u_slice3/acc_wdata[116]` on the layout of mxq-final-7). Their clock-to-output
  arcs are `write_timing_model`'s, which prices paths at no derate; they were not compared with
  the slice's own checks, and only flat timing, which passes, judges the paths out of the slice
  with their derates.
- The top's stages up to the second ECO round read the slice's scalar views (design review K20),
  whose input constraints leave out the arriving slew and the derates and which carry no slew
  limit on the inputs (K14); only the third round and later read the tables. They stay so until
  the next full run of the top, since a change of the views those stages read would call for all
  of them again.
- Only the third ECO round and the kit-update ECO's last step read the port budgets as the
  sign-off does. The first and second rounds time against the reference register that the tree
  stage chose (kept in `5_route.sdc`), and the flow's stage reports (`report_stage.tcl`) choose
  theirs before reading the wires, so their port-path figures can differ from the sign-off's by
  that register's arrival: 34 ps at SS on the first reading of mxq-final-7.
- The first ECO round still names a bare input port's buffer after the port, with a bracket that
  is not escaped (`flow/common/eco.tcl`); the third round renames it. A change to `eco.tcl` would
  call for the first round again, an hour and a half at the top, so it waits for the next full run.
- Every ECO route of the top that keeps other wires has failed: around the changed nets it stops
  with DRT-1231 on a pin that no change touched, or leaves markers it cannot clear (1,692 in the
  third round's second attempt on the layout of commit 7428944; 274 in a reroute of the three
  nets that mxq-kit-eco-4's route left marked; 349 in a route of five slew nets split by a buffer
  on mxq-kit-eco-5's route, after two stops on scan enable pins, runs/mxq-kit-eco-6.rst). Each
  ECO round and the
  kit-update ECO therefore route every signal net again, which cost 80 to 100 ps of setup against
  the repairs' estimate in the first two rounds and 13.6 ps in the third round of mxq-final-8, and
  only a threshold-voltage step after the route keeps what it repairs.
- The top's IR figure puts each slice's current in at the nodes on its centre line (75% of slice
  0's current through 23 V6 arrays, runs/mxq-final-6.rst), which is pessimistic; the figure also
  rests on 16 um bump pads, an assumption that chip integration must confirm (doc/integration.rst).
- The grid's added M8 and M9 straps are laid by the third ECO round, not by the floorplan, since
  M8 and M9 carry no signal; the floorplan's own grid alone would read 5.37% again.
- The kit-update ECO's held-net check covers the nets that the level holds, not every clock net:
  the two open clock nets of mxq-kit-eco-2 (replaced inverters moved away from kept wires) were
  found by the sign-off's LVS and routing checks, not by it. Those nets are now routed again.
- The accumulation-chain test checks order only. In its chain the engine holds an operation 94.1%
  of the time against 82.4% before, but the chain takes about as long (590 against 596 cycles),
  because the later fills land in the bank the engine reads.
- The engine figure meets its goal narrowly (56.42); with other workload seeds it falls to 55.5.
- The sequencer's `drain_bound` and `bank_bound` assertions fire above 66 and 98 waiting cycles,
  one inside the specification's 67 and 99 (interface specification, "L2 port").
- A transfer that the AHB slave takes in the cycle in which `hresetn` rises, with the pin's
  release reaching the synchronizer's first stage only one edge late (a release inside that
  flop's setup window), is held for one reset edge and then aborted, so the master sees OKAY with
  no access made. A bench with that stage forced late showed it; the documents place the release
  at the second edge after the pin rises, where the slave holds the transfer to the end of reset.
- The random power-up states that catch the AHB slave without a reset come from two Verilator
  seeds (83 for `ahb`, 126 for `reset_ahb`). A sweep of seeds 1 to 300 on the RTL of commit
  7428944 found that state for 126 and 242 only, and another Verilator version or a new flop can
  move it. The short-reset checks do not depend on the seed.
- Four-input AOI and OAI cells, fractional clock inverters and SLVT scan flops, which the kit
  update bans, are still used before the ECO (29 in the slice, 609 in the top); the ECO replaces
  them.
- The flat checks refuse sessions extracted with other rules or Liberty than they were given; that
  refusal was seen by hand but has no bad-input target, since it needs the routed sessions.
- The tree stage's hold repair stops at its buffer limit (6,931 buffers in mxq-cts-12); the global
  route stage's chains then took the 257 scan inputs and queue macro write pins left below 0 ps.
- The global-route re-balance of the tree (`cts_rebalance.tcl`) is not called: after its edits the
  resizer refused the global route stage's repairs (EST-0104, mxq-route-12).
- The flat checks do not judge slew; the sign-off's electrical check does, through the slice's
  views.
- The clock trunk's first ECO round still copies the trunk and puts it back after its route; only
  the second round and the kit-update ECO hold it out with its shapes as obstructions (K17).
- The third ECO round's stamp counts `flow/kit/replace.tcl` among its inputs. Commit 7ecfb08
  gave its detailed route an iteration count whose default keeps the round's ten, so the round
  would route as before, but `make final-top` in the build of mxq-final-8 would run it again.
- Repeated code: the guide-following detailed route of every signal net is written in
  `flow/mxq/eco2.tcl` and in `flow/kit/replace.tcl`, and the split of routed slew nets in
  `eco2.tcl` and `flow/common/slew_split.tcl`; `flow/mxq/eco3_route.tcl` and
  `flow/kit/eco_kit_route.tcl` share their last lines; the second and third rounds' make recipes
  have the same shape. Folding them changes the stamped inputs or command lines of stages that
  took over an hour each, so it waits for the next full run of the top.

What is open, in order: the row throughput goal; the record; on the top's kit-update ECO
(mxq-kit-eco-6, with the kit scripts of commit 212ed43), the 3 pins over 320 ps at SS (worst
325.9 ps, on nets whose route grew past the frozen wires that the repairs read and whose drivers
are SLVT already), on its pending row; the hand-off views, which `make handoff` wrote on these
layouts but which rest on a top that is not signed off; the next full run of the top, to read the
slice's views with slew tables from its first stage; a `make signoff` from a clean checkout and
the release.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench and our own models of the kit macros |
| model/ | Python reference model and the generator of the bench's scenarios |
| murphi/ | Murphi models of the dispatch pipeline and of the messages |
| constraints/ | SDC by level and mode |
| flow/ | flow scripts per level (OpenROAD-flow-scripts with our own floorplan, pin, grid, scan and clock scripts) |
| signoff/ | sign-off configurations, the specification's limits and our own sign-off scripts |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | test inputs written here |

## Tools

The build uses the tools installed on the project's machine: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA, Verilator, Icarus Verilog, KLayout, rumur
for `make model`, Python 3 with pytest, and the sign-off command `signoff`. Only a run of `signoff`
that ends in SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs after `.ci/run` has installed the packages |
| `make place-slice`, `make cts-slice`, `make route-slice`, `make final-slice` | the slice's flow by stage |
| `make place-top` and the same stages for the top | the top's flow |
| `make model` | the Murphi models (outside CI, about 6 minutes) |
| `make own-checks` | the project's own sign-off scripts |
| `make kit`, `make kit-check` | the updated kit under build/kit (bans and wire capacitance), and the check of each change against the installed kit |
| `make kit-trial-slice`, `make kit-trial-top` | a dry run of the kit-update ECO on a copy of a level's routed database, priced at SS and FF (runs/kit-trial-1.rst) |
| `make eco-check-slice`, `make eco-check-top` | the ECO's own checks on a trial's database: no banned cell, changes within 5%, grid and macros as frozen |
| `make eco-kit-slice`, `make eco-kit-top` | the kit-update ECO of a level on a copy of its frozen routed database, with its timing before and after on the updated kit (the top's reads the slice's views after its ECO) |
| `make eco-check-slice-kit`, `make eco-check-top-kit`, `make eco-check-bad` | the ECO's own checks on each level's ECO, and on four bad inputs made from the slice's |
| `make signoff-eco-slice`, `make signoff-eco-top` | `signoff run signoff/mxq_slice_eco.toml` or `signoff/mxq_eco.toml`: sign-off of each level after the ECO, on the updated kit |
| `signoff run signoff/mxq_slice.toml`, `signoff run signoff/mxq.toml` | sign-off of each level |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) of both levels before and after the kit-update ECO, with a manifest, under build/handoff (doc/integration.rst) |
| `make signoff` | both levels from the RTL to GDS, the signoff command on each, our own checks, then each level's kit-update ECO, its sign-off and the ECO's checks (outside CI; its parts have run stage by stage, not yet as one command from a clean checkout) |
