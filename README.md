# prestwick-MXQ

MXQ is the matrix access-execute queue unit of a server processor. Each four-core cluster drives its
matrix engine through it: the cores push 128-bit tile instructions and 64-bit scalars into
credit-based queues, and MXQ splits the stream into an access side, which moves 64-byte tile rows
between the L2 and a 32 KiB tile store, and an execute side, which hands operations to the engine
and lets it read and write tile rows over four lanes. A scoreboard on the 32 tile slots orders the
two sides, so loads run ahead of compute. The block is a top level `mxq` with four hardened
`mxq_slice` partitions and 19 SRAM macros, on ASAP7 at 900 MHz.

![routed mxq with its four slices on the new floorplan, before its kit-update ECO and not signed off (run mxq-final-5)](runs/mxq.png)

The specification is in doc/: the plan (doc/plan.rst), the interface specification
(doc/interface.rst), the design review (doc/design_review.rst) and the integration notes
(doc/integration.rst).

## Status

The block is **not signed off**. The slice is signed off before and after the kit-update ECO, on
the GDS that the top reads (both sign-off runs repeated on the GDS files of the flow of commit
28da729). The top's last sign-off run, `signoff run signoff/mxq.toml` on mxq-final-5 (the flow of
the commit that carries this file, which holds the clock trunk out of the second ECO round's
detailed route with its shapes as obstructions), ended in **SIGNOFF FAIL** (mxq-signoff-4):
setup -61.6 ps at SS on 29 endpoints, a static IR drop of 5.37% against 2%, 9 slew misses and one
M4 spacing spot between a VDD via stack and a signal (routing and DRC), each now a pending row
(`signoff/pending`). LVS is clean, hold passes at every corner in both modes, the
trunk's shorts and spacing markers of mxq-signoff-3 are gone, and the project's flat clock check
passes (insertion 582.2 ps, skew 51.5 ps at SS). The top's kit-update ECO ran once, on the
superseded database of mxq-final-4 (runs/mxq-kit-eco-1.rst); the hand-off views and the release
have not run.

What changed for closure, in the flow of the commit that carries this file:
- The slices stand on a lane strip of 12 top rows above the die's south edge, 135.0 um apart. Each
  lane port stands on the die's edge straight under its slice pin, with a port buffer of the top's
  own in the strip, so every port of the top has a cell and a wire of its own. The core is a row
  inside the die, and every rail of the strip has its via stacks to the straps
  (`make check-floorplan-final` checks both).
- The slice's pins are placed by rule, each bus in bit order at a fixed pitch (doc/integration.rst
  gives the lane's order), and every port buffer of the slice stands beside its pin. The slice's
  lane budgets take the strip's 30 ps (480 ps).
- `clk` enters on the west edge again, and the top's tree is designed from there: a balanced trunk
  of BUFx16f on a 0.160 um M6 and M7 rule (a width the deck allows) to three taps a slice, with
  every register, queue macro clock pin and slice pin (counting the slice's own tree) balanced at
  the tree stage. Each clock gate's registers are split into 45 um squares,
  each with a copy of the gate (mxq-cts-11). A trial on a copy of an earlier placement (mxq-cts-10)
  read flat insertion 538.1 ps and skew 43.0 ps at SS, 326.5 and 34.5 ps at FF, on global routes.
- Each store merge stands in an 8.1 um band above its slice, each cell over the slice pin of the
  beat bit that it carries. On a placement of the top against the placed slice's views, global
  routing then cleared its overflow (0 after 6 rounds, against 115 left after 15 with the merges
  where the placer had left them; mxq-route-11).
- The slice tap nets route as signals and the trunk's wide rule is off during global routing
  (mxq-route-9); detailed routing, and the ECO's, are held to M2 to M7.
- Scan inputs and the queue macros' write pins that miss hold get buffer chains before and on the
  global routes, a macro pin's chain within its setup.
- The ECO stage repairs slew to 296 ps and setup on the extracted wires, before its hold step. At
  the top it takes the kit's 320 ps as the design's slew limit, since the slice's timing view has
  none on its inputs and the top's nets into slice pins were otherwise left at up to 1.96 ns
  (design review K14); its detailed placement has the top's reach of 500 um; hold is repaired to
  5 ps, and every signal net is routed again, since each detailed route around kept wires stopped
  with DRT-1231 (a pin without an access point) (mxq-route-13, mxq-final-2).
- A second ECO round of the top (`eco2-top`, `flow/mxq/eco2.tcl`) repairs on the first round's
  routed and extracted wires: slew, a buffer halfway along each net whose routed wire stays over
  the target, setup to +20 ps and hold to 10 ps, a global route of the changed nets, then a
  detailed route of every signal net along the guides that the database keeps; clock nets keep
  their wires. The route stage's strap trim now keeps the M1-M2 via arrays of the four rails above
  each slice and takes the cut stacks' pieces with their vias (design review K15); the second
  round still mends either, as a guard. Without the arrays the final stage's supply check stops
  (PSM-0069).
- The top's route stage blocks M1 to M6 in the 1.08 um strips inside each slice's sides that the
  slice's abstract leaves open (design review K16).
- The clock trunk's wires come through the ECO rounds as the route stage made them, tapers
  included: the first round copies them before its detailed route and puts them back after it
  (`flow/mxq/trunk_keep.tcl`); the second round, and the kit-update ECO for the top's held nets,
  take the nets' pins, rule and wire away during the route and put their shapes, decoded at their
  true widths, in as obstructions (`flow/common/wire_hold.tcl`, design review K17).
- A row-major or transposed TSTORE that waits for write credits or tags under a read stream is now
  bounded (113 and 130 cycles) and tested (`stores`, which fails on the earlier RTL).
- The transposed goal is measured on a stream of transposed loads and stores, as the
  specification now defines it (34.93 against at least 32).
- The own flat checks judge setup, hold, insertion and skew at SS and FF, take the kit's
  extraction rules and Liberty as parameters, and count the queue macros' write clocks.

`mxq_slice` (mxq_slice-final-5, runs/mxq_slice-final-5.rst), rebuilt from an empty build folder
twice, the last time on a new machine with the flow of commit f74f2c5, each time with the same
figures: setup +95.9 ps at SS and hold +13.5 ps at FF in the flow's final
report, no router or DRC marker. `signoff run signoff/mxq_slice.toml` on the last rebuild, and so
on the GDS that the top reads, ended in **SIGNOFF PASS**
(29 checks passed, 5 not applicable), with setup +95.9 ps at SS and hold +13.5 ps at FF in both
modes, worst slew 293.2 ps (under the 296 ps that leaves the kit update its margin), IR drop 0.28%
and 35.0 mW on the workload. Its figures are in runs/signoff.csv.

The slice's kit-update ECO (`make eco-kit-slice`, runs/mxq_slice-kit-eco-1.rst) ran on a copy of
that frozen database and was run again with the kit scripts of commit 3a24a55 with the same figures
(commit eaca569 then added a step that runs at the top alone): the 29 banned
instances replaced, 10 slew buffers, 0.02% of the instances changed beyond the replacements, setup
+70.1 ps and hold +14.5 ps on the updated kit. On the slice rebuilt on a new machine (flow of
commit f74f2c5) the ECO gave the same figures, `signoff run signoff/mxq_slice_eco.toml` (frozen
ports, pins, pin order and outline; the updated kit's Liberty and extraction rules) ended in
**SIGNOFF PASS** (30 passed, 4 not applicable), and the ECO's own checks pass and fail each of
their four bad inputs (`make eco-check-slice-kit eco-check-bad`).

The top on the new floorplan, from the runs' records: placed (setup -63.3 ps on ideal clocks),
its tree built (mxq-cts-12) and routed globally with no overflow (mxq-route-12: setup +19.2 ps,
hold -2.9 ps on the global routes), then in detail with 0 markers in 43.5 minutes (mxq-route-13:
setup -68.8 ps, hold -14.0 ps and 837 slew misses extracted).

The ECO stage's first round (mxq-final-2, flow of commit b4a4a48) repaired to +20.0 ps of setup and
+5.0 ps of hold on its estimate (3,298 cells added, 357 resized) and routed every signal net again:
setup -49.6 ps, hold +0.1 ps, 192 slew misses and 16 markers on the extracted wires, 15 of them
where the kept clock trunk met new wires. Its final stage stopped on the supply check, which found
K15. The second round (flow of commit eaca569) reached +20.8 ps, +10.0 ps and no slew miss on its
estimate (2,309 cells added, 57 resized), and its detailed route along the kept guides ended with
2 markers in 39.6 minutes. It also took the trunk's wires off, since the trunk carried markers,
and routed it again: the trunk's stages from the middle buffers west now take 66 to 185 ps at SS
against 50 to 69 ps before, and every sink's clock arrives about 200 ps later (registers 774.3 ps
on average at SS, from 570.5). The final stage's report: setup -55.5 ps at SS, hold -13.3 ps at
FF, 8 slew misses, 72,918 cells, 8.7% SLVT, and the supply check passes.

Built again from an empty build folder on a new machine with the flow of commit f74f2c5
(mxq-route-14, mxq-final-3): the stages up to the tree gave the same figures as before; the route
stage, with the slice side strips blocked and the trim keeping the rails' via arrays, gave 0
overflow, 0 markers, setup -62.5 ps, hold -6.9 ps and 820 slew misses; the first ECO round setup
-57.3 ps, hold +2.6 ps, 211 slew misses and 11 markers, all at the kept trunk's buffers; the second
round, with the clock wires kept, 6 markers, all on trunk wires, and a final report of setup
-133.6 ps, hold -60.2 ps and 9 slew misses, read from an extraction in which two trunk nets have no
wire capacitance. No marker lay at a slice's side in any of these routes, and the final stage's
supply check passed without the second round's repair of the rails.

Then, with the trunk's wires copied before each ECO round's detailed route and put back after it
(flow of commit 28da729; mxq-final-4): the first round read setup -58.0 ps and hold +2.8 ps, the
second +20.7 ps and +10.0 ps on its estimate, and the final report setup -53.2 ps at SS, hold
+8.1 ps at FF, 10 slew misses, every trunk net with its wire capacitance. Its sign-off run
(mxq-signoff-3) found what the copy does not mend: the ECO routers read the kept trunk at each
layer's default width, not its rule's 0.160 um, and routed signals beside it (design review K17).

With the trunk held out of the second round's detailed route instead, its shapes at their true
widths standing in as obstructions and its pins, rule and wire given back after it (mxq-final-5,
design review K17), the router ended with no marker, the trunk nets carry 4 to 9 fF less wire
capacitance, and the final report read setup -61.6 ps at SS, hold +8.2 ps at FF and 9 slew misses.

The figures below come from the runs named (records in runs/). The slice's are from
mxq_slice-final-5; the top's routed figures are from mxq-final-5 and mxq-signoff-4, made with the
flow of the commit that carries this file, on the first ECO round of mxq-final-4 (flow of commit
28da729) and the database of mxq-route-14.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| 900 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty: slice | setup +95.9 ps (sign-off, both modes) | mxq_slice-final-5 | **met** |
| hold at FF, 10 ps uncertainty: slice | +13.5 ps (sign-off) | mxq_slice-final-5 | **met** |
| the same: top | setup -61.6 ps at SS on 29 endpoints (sign-off, func); hold met at every corner in both modes (+8.2 ps at FF in the final report) | mxq-signoff-4 | setup **missed**, hold met |
| routed without router markers | slice 0 markers; top: 0 router markers, LVS clean, one M4 end-of-line and spacing marker between VDD and a signal in the sign-off's routing check, nothing on M8 or M9; DRC: M4.S.1 twice at that spot, on the 216 of 1,080 windows that the deck ran | mxq_slice-final-5, mxq-final-5, mxq-signoff-4 | slice met, top **missed** (one marker) |
| clock insertion at most 595 ps, skew 100 ps, flat, at SS and FF | 582.2 ps at SS, 382.4 ps at FF; skew 51.5 ps at SS and 36.3 ps at FF (`make check-clock-tree`) | mxq-signoff-4 | met |
| SLVT at most 25% of cells | slice 18.9%, top 8.7% (routed) | mxq_slice-final-5, mxq-final-5 | met |
| slices start at 53% utilization | 53.0% | mxq_slice-final-5 | met |
| channels between slices at most 12 um | 10.33, 10.19 and 10.33 um | mxq-place-13 | met |
| die area (goal): slice 15,561 um2, top 105,560 um2 | 15,560 and 105,559 um2 (the outlines fixed at RTL freeze) | both levels | met |
| static IR drop 3% per rail (1% slice, 2% top) | slice 0.28%; top 5.37% on VDD, 4.90% on VSS (1.47% and 1.24% in mxq-signoff-2) | mxq_slice-final-5, mxq-signoff-4 | slice met, top **missed** |
| row bytes per cycle at least 56 | 53.39 (53.86 before the store-wait bound) | bench `workload` | **missed** after four attempts, runs/bench-workload.rst |
| engine bytes per cycle at least 56 | 56.42 | bench `workload` | met |
| transposed bytes per cycle at least 32 | 34.93 on the stream of transposed moves (30.06 in the mixed workload, no goal) | bench `workload` | met |
| kit-update ECO and hand-off | slice: ECO on its frozen database, SIGNOFF PASS on the updated kit (setup +70.1 ps, hold +14.5 ps); top: the ECO and `signoff/mxq_eco.toml` are written, not run (the top is not signed off); hand-off views: `make handoff` written, not run | mxq_slice-kit-eco-1 | slice met, top and hand-off **open** |

Function and logic, from `signoff run --only lock,design,bench,coverage,mutants` on the working
RTL: design and bench pass (16 runs at the top), coverage is 100% of lines (1,063) and branches
(421), and the mutant check passes (29 of 30 overall and 20 of 20 in control logic; tb/README.rst
lists the survivor, an equivalent mutant). `make bench-bad-engine` shows the lane-write assertion
firing on an engine that writes after a reset. The Murphi models pass (`make model`, 2.79 and 2.38
million states). The pipeline model holds the accumulation chains, the aging of TSTORE rows against
fills at a scaled-down limit and the credits that the model's own loads keep, but not the aging of
drains or TZERO rows, nor a read stream that keeps the last credit.

The project's own checks on the routed pair of mxq-signoff-4 (mxq-final-5 with the slice of
mxq_slice-final-5, both at SS and FF): the floorplan rules, the Vt mix and the flat clock tree
(insertion 582.2 ps at SS and 382.4 ps at FF, skew 51.5 and 36.3 ps) pass; flat timing fails on
func setup alone (-61.64 ps at SS), its hold passing in both modes at SS and FF (+3.45 ps at FF
in func). The four-state check, on the RTL, and the scan shift check through all 21 chains of
the top and the slice's four (`make check-scan`) pass. Each check fails on its bad input (seen in earlier sessions; not run again in this
one).

Known weaknesses, besides the open rows above:
- The accumulation-chain test checks order only. In its chain the engine holds an operation 94.1%
  of the time against 82.4% before, but the chain takes about as long (590 against 596 cycles),
  because the later fills land in the bank the engine reads.
- The engine figure meets its goal narrowly (56.42); with other workload seeds it falls to 55.5.
- The store-wait test's limit adds 12 cycles for the push-to-first-row gap, which the
  specification does not give.
- The top on the new floorplan reads setup -63.3 ps at placement (ideal clocks, placement
  estimate), against -62.3 ps on the previous floorplan, and -71.6 ps on the global routes before
  their repairs (mxq-route-12).
- Four-input AOI and OAI cells, fractional clock inverters and SLVT scan flops, which the kit
  update bans, are still used (29 in the slice, 781 in the top after its tree stage); the ECO
  replaces them.
- The flat checks refuse sessions extracted with other rules or Liberty than they were given; that
  refusal was seen by hand but has no bad-input target, since it needs the routed sessions.
- The kit trial on the slice priced setup at -26.1 ps and slew at +13.7 ps at SS, nearly all from
  the wire capacitance (runs/kit-trial-2.rst, on mxq_slice-final-5). On the previous top the
  capacitance alone took setup from -57.9 to -86.6 ps and the slew misses from 159 to 325 at SS;
  the top's replaced and routed trial did not finish.
- The tree stage's hold repair stops at its buffer limit (6,931 buffers in mxq-cts-12, hold
  -15.8 ps on a scan input); the global route stage's chains then took the 257 scan inputs and
  queue macro write pins left below 0 ps with 610 buffers, on the placement estimate.
- The global-route re-balance of the tree (`cts_rebalance.tcl`) is not called: after its edits the
  resizer refused the global route stage's repairs (EST-0104, mxq-route-12), and the tree stage's
  balance read 49.9 ps of skew at SS on the global routes without it.
- The slice's timing view has no slew limit on its inputs (K14). The top's ECO stage supplies the
  limit, but its earlier stages still leave those nets to the ECO, and neither the top's reports
  nor the signoff command's timing (which reads the view) would show a miss there; only a flat
  reading does, and the flat checks do not judge slew.
- The clock trunk came through the ECO rounds' detailed routes clean only in mxq-final-5
  (design review K17): the first round still copies it and puts it back after its route, and
  only the second round, which routes every signal net again, holds it out with its shapes as
  obstructions. The first round's marker file is read before the trunk is put back. Holding the
  trunk as a special net stopped the router (DRT-0053).
- The kit-update ECO of the top ran once, on mxq-final-4, which mxq-final-5 has since replaced:
  setup -66.0 ps at SS and 46 slew misses after it (runs/mxq-kit-eco-1.rst); it has not run on
  mxq-final-5, and its own checks and sign-off have not run at the top.
- The top's static IR drop rose from 1.47% (mxq-signoff-2) to 5.37% (mxq-signoff-3 and -4) on the
  same floorplan and grid, lowest at the slices' instance nodes; its cause is not found.
- The slew misses of the top's final report (9 at SS) appear after the second round's detailed
  route, whose estimate read none; their nets are not read.
- The router twice put an M6 wire on slice 2's VDD pin end, 1.08 um inside the slice's outline
  (a short that LVS and the routing check find): the slice's abstract obstructs M1 to M6 only from
  1.08 to 123.66 um of its 124.74 um width. The top's route stage now blocks those six layers in
  the two 1.08 um strips at each slice's sides (48 blockages); in mxq-route-14 and both ECO rounds
  of mxq-final-3 no marker lay there.
- The route stage's strap trim (`flow/mxq/droute_edge.tcl`) took out the band rails' M1-M2 via
  arrays (K15). It now keeps them and takes the cut stacks' M3 and M4 pieces with their vias: on
  the top's floorplan database the trim removed 768 vias and 256 pieces and left all 2,890 rail
  via arrays, against 772 vias, 4 arrays lost and 256 loose pieces before. The second ECO round's
  repair of both stays, as a guard that logs its counts.
- The top's ECO stage repairs on one set of wires and routes every signal net again, which moved
  setup by about 70 ps (mxq-final-2); the second round exists for that reason.
- The guide-following detailed route of every signal net is written twice, in
  `flow/mxq/eco2.tcl` and in `flow/kit/replace.tcl` (the kit ECO's, not run at the top yet).

What is open, in order: the top's IR drop, its setup (-61.6 ps, the second ECO round's full
reroute giving back what its repairs gained on the estimate), its slew and one M4 marker; then the
top's sign-off and flat timing; the slice view's input slew limit (K14); the row throughput goal;
the top's kit-update ECO on the closing database, the hand-off views, a `make signoff` from a clean
checkout and the release.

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
