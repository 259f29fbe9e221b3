# prestwick-MXQ

MXQ is the matrix access-execute queue unit of a server processor. Each four-core cluster drives its
matrix engine through it: the cores push 128-bit tile instructions and 64-bit scalars into
credit-based queues, and MXQ splits the stream into an access side, which moves 64-byte tile rows
between the L2 and a 32 KiB tile store, and an execute side, which hands operations to the engine
and lets it read and write tile rows over four lanes. A scoreboard on the 32 tile slots orders the
two sides, so loads run ahead of compute. The block is a top level `mxq` with four hardened
`mxq_slice` partitions and 19 SRAM macros, on ASAP7 at 900 MHz.

![routed mxq with its four slices, on the current RTL, before its kit-update ECO (run mxq-final-7, third ECO round of commit 0cce2dc)](runs/mxq.png)

The specification is in doc/: the plan (doc/plan.rst), the interface specification
(doc/interface.rst), the design review (doc/design_review.rst) and the integration notes
(doc/integration.rst).

## Status

The block is **not signed off**. The top's sign-off on the current RTL, `signoff run
signoff/mxq.toml` on the routed top of mxq-final-7 (mxq-signoff-6, on the database of the flow of
commit 0cce2dc), ended in **SIGNOFF OPEN**: 27 checks passed, among them setup (+21.8 ps at SS),
hold (+6.9 ps at FF), routing, DRC, LVS, IR (VDD 1.68%, VSS 1.75%) and the slice's level, and no
check failed. Three stay open, each on its pending row: 16 pins over the 320 ps slew limit at SS
(worst 492.3 ps), the row throughput goal (53.39 against 56), and the record, which waits for a
run whose checks all pass.

The current RTL is that of commit 54621ea: the register handshake between hclk and clk no longer
rewinds its toggles on a reset, so a short reset of either domain cannot replay a register access,
and the AHB slave is idle from the second hclk edge of `hresetn` whatever state it powered up in
(plan section "Clocks and crossings"). The slice's RTL did not change. The top was laid out again
on it from an empty build folder: mxq-place-16, mxq-route-15 (global route without overflow,
detailed route without markers) and the three ECO rounds and final stage of mxq-final-7 (final
report: setup +8.7 ps at SS, hold +6.9 ps at FF, no router marker, 16 slew misses). The picture
above is that layout. Every figure of the top below is of this layout unless a row names another
run. The layout of the RTL of commit 7428944 (mxq-final-6, mxq-signoff-5) is superseded.

The slice is signed off before and after the kit-update ECO, on the GDS that the top reads. The
project's flat clock tree, floorplan, Vt, scan and four-state checks pass on the routed pair; its
flat timing **fails** on one endpoint into a slice (setup -21.26 ps at SS, below). The kit-update ECO of the top, the hand-off views and the release are
described under "What is open".

What changed for closure, in the flow of the commit that carries this file:
- A third ECO round of the top (`eco3-top`, `flow/mxq/eco3.tcl`, design review K19) repairs
  setup by threshold voltage alone on the extracted wires of the second round's route, so no wire
  changes and its figure is the one that the final stage extracts. It reads those wires before
  the project's SDC, as the sign-off does, so that each port budget counts from the register
  nearest the mean clock arrival on them, then repairs hold by slower twins where it misses
  (`read_routed_timing` and `hold_by_threshold` in `flow/common/vt_setup.tcl`): 247 cells to SLVT
  took setup from -66.9 ps to +22.0 ps on its reading, hold reading +6.9 ps (mxq-final-7). The
  same step ends the top's kit-update ECO (`flow/kit/eco_kit_vt.tcl`). A version that also
  buffered the slew nets and routed them among the kept wires could not finish its route
  (runs/mxq-final-6.rst).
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
  7428944, whose `flow/mxq/eco3.tcl` runs it; the current layout has no such spot.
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
eco-check-slice-kit eco-check-bad`).

The figures below come from the runs named (records in runs/). The slice's are from
mxq_slice-final-5; the top's routed figures are from mxq-final-7 and mxq-signoff-6, made with the
flow of commit 0cce2dc on the database of mxq-route-15 (mxq-place-16).

| target (the specification's) | measured | run | state |
|---|---|---|---|
| 900 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty: slice | setup +95.9 ps (sign-off, both modes) | mxq_slice-final-5 | **met** |
| hold at FF, 10 ps uncertainty: slice | +13.5 ps (sign-off) | mxq_slice-final-5 | **met** |
| the same: top | setup +21.8 ps at SS, hold +6.9 ps at FF (sign-off, both modes); flat func setup -21.26 ps at SS on one endpoint, hold +6.87 ps at FF (`make check-flat-timing`) | mxq-signoff-6, mxq-final-7 | met in sign-off; flat setup **missed** |
| routed without router markers, DRC and LVS clean | slice clean; top: 0 markers in the sign-off's routing check, DRC clean on the 216 of 1,080 windows that the deck ran, LVS clean | mxq_slice-final-5, mxq-signoff-6 | met |
| slew at most 320 ps | slice 293.2 ps; top 16 pins over at SS, 5 at TT and FF (worst 492.3 ps) | mxq_slice-final-5, mxq-signoff-6 | slice met, top **missed** |
| clock insertion at most 595 ps, skew 100 ps, flat, at SS and FF | 565.6 ps at SS, 367.3 ps at FF; skew 47.3 and 33.7 ps (`make check-clock-tree`) | mxq-final-7 | met |
| SLVT at most 25% of cells | slice 18.9%, top 8.8% (routed) | mxq_slice-final-5, mxq-final-7 | met |
| slices start at 53% utilization | 53.0% | mxq_slice-final-5 | met |
| channels between slices at most 12 um | 10.33, 10.19 and 10.33 um | mxq-place-13 | met |
| die area (goal): slice 15,561 um2, top 105,560 um2 | 15,560 and 105,559 um2 (the outlines fixed at RTL freeze) | both levels | met |
| static IR drop 3% per rail (1% slice, 2% top) | slice 0.28%; top 1.68% on VDD and 1.75% on VSS, each slice at its own run's 35.0 mW | mxq_slice-final-5, mxq-signoff-6 | met |
| row bytes per cycle at least 56 | 53.39 (53.86 before the store-wait bound) | bench `workload` | **missed** after four attempts, runs/bench-workload.rst |
| engine bytes per cycle at least 56 | 56.42 | bench `workload` | met |
| transposed bytes per cycle at least 32 | 34.93 on the stream of transposed moves (30.06 in the mixed workload, no goal) | bench `workload` | met |
| kit-update ECO and hand-off | slice: SIGNOFF PASS on the updated kit (setup +70.1 ps, hold +13.3 ps); top: the ECO on mxq-final-7 reads setup -4.2 ps at SS on one endpoint, 20 slew misses and 1 capacitance miss, with no open net (`signoff/mxq_eco.toml`: SIGNOFF FAIL); its own change check passes (1.32% changed); `make handoff` wrote both states (37 files) | mxq_slice-kit-eco-2, mxq-kit-eco-3 | slice met, top **missed** |

Function and logic, from mxq-signoff-6 (the RTL and testbench of commit 21e8c65, unchanged since):
design and bench pass (16 runs at the top), coverage is
100% of lines (1,072) and branches (431), and the mutant check passes (29 of 30 overall and 20 of 20 in control logic; tb/README.rst
lists the survivor, an equivalent mutant). `make bench-bad-engine` shows the lane-write assertion
firing on an engine that writes after a reset. The Murphi models pass (`make model`, 2.79 and 2.38
million states). The pipeline model holds the accumulation chains, the aging of TSTORE rows against
fills at a scaled-down limit and the credits that the model's own loads keep, but not the aging of
drains or TZERO rows, nor a read stream that keeps the last credit.

The project's own checks on the routed pair of mxq-signoff-6 (mxq-final-7 with the slice of the
same build, both at SS and FF): the floorplan rules, the Vt mix (slice 18.9%, top 8.7% SLVT), the
flat clock tree (insertion 565.6 ps at SS and 367.3 ps at FF, skew 47.3 and 33.7 ps) and the
four-state check (574 samples, every register read answered) pass. Flat timing **fails** on one
endpoint: func setup at SS reads -21.26 ps from the L2 interface's `beat_q[116]` of band 0 to
`u_slice3/beat_q[116]` (hold +6.87 ps at FF, shift passes). The third ECO round's session, which times the
slice through its Liberty view as the sign-off does, reads +30.86 ps at that slice pin
(`5_6_eco3_setup.rpt`): the flat run needs the beat at the pin 49 ps earlier, through the slice's
own input and hold buffers (195 ps) and its clock. The scan shift check through all 21 chains of the top and the slice's four passes (`make
check-scan`). Each check fails on its bad input (`make own-checks-bad`, run again on these databases: 6 of 6).

Known weaknesses, besides the open rows above:
- The top's hold at FF passes by 6.9 ps in sign-off and 6.87 ps flat. The third round's
  hold step (`hold_by_threshold`) swapped no cell in mxq-final-7, since hold already read +6.9 ps
  there; it has not yet been seen to repair a miss.
- The slice's Liberty view times a slice input's setup more kindly than flat timing of both
  netlists: at `u_slice3/acc_wdata[116]` by 49 ps in mxq-final-7 (the view +30.86 ps, flat
  -21.26 ps), on a path through the slice's input and hold buffers. Every repair of the top times
  the slice through its view, so none of them saw that path; only `make check-flat-timing` does.
  The view's setup and hold constraints on that pin are scalars (setup -21.7 ps for a rise in
  `mxq_slice_slow.lib`), so the edge's slew at the pin is not in them; flat, the edge arrives with
  127 ps of slew after 41 ps of wire from a `BUFx16f`, and the first hold buffer inside the slice
  takes 67 ps. How much of the 49 ps that slew explains, against clock latency and derates inside
  the slice, has not been measured.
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
  third round's second attempt). Each ECO round and the kit-update ECO therefore route every
  signal net again, which costs 80 to 100 ps of setup against the repairs' estimate, and only a
  threshold-voltage step after the route keeps what it repairs.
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
- The slice's timing view has no slew limit on its inputs (K14). The top's ECO stage supplies the
  limit, but its earlier stages leave those nets to the ECO, and the flat checks do not judge slew.
- The clock trunk's first ECO round still copies the trunk and puts it back after its route; only
  the second round and the kit-update ECO hold it out with its shapes as obstructions (K17).
- Repeated code: the guide-following detailed route of every signal net is written in
  `flow/mxq/eco2.tcl` and in `flow/kit/replace.tcl`; the second and third rounds' make recipes have
  the same shape. Folding them changes the stamped inputs or command lines of stages that took
  over an hour each, so it waits for the next full run of the top.

What is open, in order: the top's slew misses (16 in mxq-signoff-6: repeater and store merge nets
that the second ECO round's detailed route laid longer than its repair estimated, and that the kept
wires of every later round have left no room to route again); the row throughput goal; the
record; the flat setup miss at `u_slice3/beat_q[116]` (above), which the sign-off's view of the
slice does not show; the top's kit-update ECO (mxq-kit-eco-3: setup -4.2 ps at SS on one endpoint,
20 slew misses and 1 capacitance miss at SS, `signoff/mxq_eco.toml`: SIGNOFF FAIL on those and
the record, with LVS, routing, DRC and IR passing); the hand-off views, which `make handoff` builds but which rest on a top that is not
signed off; the slice view's input slew limit (K14); a `make signoff` from a clean checkout and the
release.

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
