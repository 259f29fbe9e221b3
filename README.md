# prestwick-MXQ

MXQ is the matrix access-execute queue unit of a server processor. Each four-core cluster drives its
matrix engine through it: the cores push 128-bit tile instructions and 64-bit scalars into
credit-based queues, and MXQ splits the stream into an access side, which moves 64-byte tile rows
between the L2 and a 32 KiB tile store, and an execute side, which hands operations to the engine
and lets it read and write tile rows over four lanes. A scoreboard on the 32 tile slots orders the
two sides, so loads run ahead of compute. The block is a top level `mxq` with four hardened
`mxq_slice` partitions and 19 SRAM macros, on ASAP7 at 900 MHz.

![routed mxq with its four slices, previous floorplan (run mxq-final-1)](runs/mxq.png)

The specification is in doc/: the plan (doc/plan.rst), the interface specification
(doc/interface.rst), the design review (doc/design_review.rst) and the integration notes
(doc/integration.rst).

## Status

The block is **not signed off**. The slice has been laid out again for the closure of both levels,
and the top is being laid out again on a new floorplan. The top's last routed database and sign-off
(mxq-final-1, mxq-signoff-1) are from the previous floorplan and stand as its last routed figures.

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
  the tree and again on global routes. A trial on a copy of the earlier placement (mxq-cts-10)
  read flat insertion 538.1 ps and skew 43.0 ps at SS, 326.5 and 34.5 ps at FF, on global routes.
- Detailed routing is held to M2 to M7.
- The ECO stage repairs slew to 296 ps and setup on the extracted wires, before its hold step.
- A row-major or transposed TSTORE that waits for write credits or tags under a read stream is now
  bounded (113 and 130 cycles) and tested (`stores`, which fails on the earlier RTL).
- The transposed goal is measured on a stream of transposed loads and stores, as the
  specification now defines it (34.93 against at least 32).
- The own flat checks judge setup, hold, insertion and skew at SS and FF, and take the kit's
  extraction rules and Liberty as parameters.

`mxq_slice` was routed again on these changes (mxq_slice-final-5, runs/mxq_slice-final-5.rst):
setup +95.9 ps at SS and hold +13.5 ps at FF in the flow's final report, no router or DRC marker.
Its full run, `signoff run signoff/mxq_slice.toml`, ended in **SIGNOFF PASS** (28 checks passed,
6 not applicable), with setup +95.9 ps at SS and hold +13.5 ps at FF in both modes, worst slew
293.2 ps (under the 296 ps that leaves the kit update its margin), IR drop 0.28% and 35.0 mW on the
workload. Its figures are in runs/signoff.csv.

The top on the new floorplan has been synthesized and placed (mxq-place-13,
runs/mxq-place-13.rst). Its clock tree, routing, ECO and sign-off have not run on it yet.

The figures below come from the runs named (records in runs/). The slice's are from the flow of
this commit; the top's routed figures are from mxq-final-1 and mxq-signoff-1, on the previous
floorplan (commit 984f091).

| target (the specification's) | measured | run | state |
|---|---|---|---|
| 900 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty: slice | setup +95.9 ps (sign-off, both modes) | mxq_slice-final-5 | **met** |
| hold at FF, 10 ps uncertainty: slice | +13.5 ps (sign-off) | mxq_slice-final-5 | **met** |
| the same: top | setup -57.9 ps at SS on 65 endpoints; hold met (sign-off, both modes) | mxq-signoff-1 | setup **missed** |
| routed without router markers | slice 0 markers; top 0 markers but 556 nets on M8 | mxq_slice-final-5, mxq-signoff-1 | slice met, top **missed** |
| clock insertion at most 595 ps, skew 100 ps, flat, at SS and FF | 559.2 ps; skew 156.0 ps at SS and 111.5 ps at FF | mxq-final-1 | skew **missed** |
| SLVT at most 25% of cells | slice 18.9%, top 8.6% (routed) | mxq_slice-final-5, mxq-final-1 | met |
| slices start at 53% utilization | 53.0% | mxq_slice-final-5 | met |
| channels between slices at most 12 um | 10.33, 10.19 and 10.33 um | mxq-place-13 | met |
| die area (goal): slice 15,561 um2, top 105,560 um2 | 15,560 and 105,559 um2 (the outlines fixed at RTL freeze) | both levels | met |
| static IR drop 3% per rail (1% slice, 2% top) | slice 0.28%; top 1.38% (previous floorplan) | mxq_slice-final-5, mxq-signoff-1 | met |
| row bytes per cycle at least 56 | 53.39 (53.86 before the store-wait bound) | bench `workload` | **missed** after four attempts, runs/bench-workload.rst |
| engine bytes per cycle at least 56 | 56.42 | bench `workload` | met |
| transposed bytes per cycle at least 32 | 34.93 on the stream of transposed moves (30.06 in the mixed workload, no goal) | bench `workload` | met |
| kit-update ECO and hand-off | the kit-update script, the ECO's own checks and a trial on the current databases are written; the ECO itself has not run | none | open |

Function and logic, from `signoff run --only lock,design,bench,coverage,mutants` on the working
RTL: design and bench pass (16 runs at the top), coverage is 100% of lines (1,063) and branches
(421), and the mutant check passes (29 of 30 overall and 20 of 20 in control logic; tb/README.rst
lists the survivor, an equivalent mutant). `make bench-bad-engine` shows the lane-write assertion
firing on an engine that writes after a reset. The Murphi models pass (`make model`, 2.79 and 2.38
million states). The pipeline model holds the accumulation chains, the aging of TSTORE rows against
fills at a scaled-down limit and the credits that the model's own loads keep, but not the aging of
drains or TZERO rows, nor a read stream that keeps the last credit.

The project's own checks on the last routed pair (mxq-final-1 with the previous slice, both at SS
and FF): flat setup -218.7 ps at SS, flat skew 156.0 ps at SS and 111.5 ps at FF; both fail. They
have not run on the new slice with a routed top. Each check fails on its bad input.

Known weaknesses, besides the open rows above:
- The accumulation-chain test checks order only. In its chain the engine holds an operation 94.1%
  of the time against 82.4% before, but the chain takes about as long (590 against 596 cycles),
  because the later fills land in the bank the engine reads.
- The engine figure meets its goal narrowly (56.42); with other workload seeds it falls to 55.5.
- The store-wait test's limit adds 12 cycles for the push-to-first-row gap, which the
  specification does not give.
- The top on the new floorplan reads setup -89.1 ps at placement (ideal clocks, placement
  estimate) on `l2_rsp_id` into the sequencer, against -62.3 ps on the previous floorplan and RTL.
- Four-input AOI and OAI cells, fractional clock inverters and SLVT scan flops, which the kit
  update bans, are still used (29 in the slice); the ECO replaces them.
- The flat checks refuse sessions extracted with other rules or Liberty than they were given; that
  refusal was seen by hand but has no bad-input target, since it needs the routed sessions.
- The kit trial on the slice priced setup at -25.6 ps and slew at +12.6 ps at SS, nearly all from
  the wire capacitance (runs/kit-trial-1.rst, on the previous slice). On the previous top the
  capacitance alone took setup from -57.9 to -86.6 ps and the slew misses from 159 to 325 at SS;
  the top's replaced and routed trial did not finish.
- In the tree trial the tree stage's hold repair stopped at its buffer limit (6,586 buffers, hold
  -31.3 ps on the estimate), mostly on scan hops between registers of different clock gates.
- The flat clock check lists register clock pins as the timer gives them, which leaves out the
  queue macros' write clocks; the tree trial measured those separately (517.0 to 518.7 ps at SS).
- The global-route re-balance of the tree (`cts_rebalance.tcl`) is written but not yet called from
  the global route stage.
- The top's detailed routing now takes its M2 to M7 range from `set_routing_layers` in its
  pre-route hook; that has not run on the top yet, nor has the ECO stage's route, which still
  takes the global router's range.

What is open, in order: the top's clock tree from the west edge, its route, ECO and sign-off on the
new floorplan; flat timing and the flat clock tree on that pair; the row throughput goal; the
kit-update ECO, the hand-off views and the release.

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
