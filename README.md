# prestwick-MXQ

MXQ is the matrix access-execute queue unit of a server processor. Each four-core cluster drives its
matrix engine through it: the cores push 128-bit tile instructions and 64-bit scalars into
credit-based queues, and MXQ splits the stream into an access side, which moves 64-byte tile rows
between the L2 and a 32 KiB tile store, and an execute side, which hands operations to the engine
and lets it read and write tile rows over four lanes. A scoreboard on the 32 tile slots orders the
two sides, so loads run ahead of compute. The block is a top level `mxq` with four hardened
`mxq_slice` partitions and 19 SRAM macros, on ASAP7 at 900 MHz.

![routed mxq with its four slices (run mxq-final-1)](runs/mxq.png)

The specification is in doc/: the plan (doc/plan.rst), the interface specification
(doc/interface.rst), the design review (doc/design_review.rst) and the integration notes
(doc/integration.rst).

## Status

The block is **not signed off**: the slice is, the top is routed and streamed but misses setup,
slew and the flat clock and timing targets.

`mxq_slice` passes sign-off in full. Its last run, `signoff run signoff/mxq_slice.toml` on the
routed slice of mxq_slice-final-4, ended in **SIGNOFF PASS** (28 checks passed, 6 not applicable),
with setup +90.6 ps at SS and hold +15.8 ps at FF in both modes, no router or DRC marker, and no
pending row of the slice. A rebuild by make after the ECO scripts changed gave the same database,
netlist and views, byte for byte, and a new GDS file of the same layout; the slice's full run on
that file passed again (28 checks), and the top's level check then passes.

The top now has a routed database and a GDS (mxq-route-8, mxq-final-1). Its detailed route ended
with no marker, after the M5 straps beside the slices' north pins were moved clear of the slices.
The ECO stage added 141 hold buffers and moved 153 drivers to a faster Vt. The first full
`signoff run signoff/mxq.toml` on it (mxq-signoff-1, runs/mxq-signoff-1.rst) ended in SIGNOFF
FAIL. Hold, LVS, the grid, placement, gatesim, bench, coverage and power pass. Structure,
crossings, equivalence and the RTL comparison failed for want of their entries in the top's
configuration ([[inserted]], [[crossing]], [[allow]]), and pass with them in a rerun of those
four checks. What is left is in signoff/pending: setup -57.9 ps at SS on 65 endpoints, 159 slew
misses, 556 nets with pieces on M8, 40 DRC markers (the clock trunk's double width on M6 and M7,
and spacing beside the M8 wires, on the 216 of 1,080 windows that the deck ran), the figures not
yet recorded, and two rows that start with 'tool:'. The command reads the
1,048 lane ports, which lie on their slice's pins as the plan places them, as ports without a
buffer and as nets without parasitics. The slice's own run and the top's LVS stand in for them.
The drop check, which stopped on misplaced feed points in the full run, passes on its own with
the points on the straps (1.38%).

Across the hierarchy, our flat timing finds setup -218.7 ps at SS on the L2 read data inside the
slices, and the flat clock tree has 156.0 ps of skew at SS against 100 ps, with insertion 559.2 ps
against 595 ps (both from the routed levels).

The RTL is frozen (doc/plan.rst, RTL freeze) at the commit that brought in the accumulation
chains and the aged bank accesses, and the outlines are fixed: slice 124.74 um square, die
540.0 x 195.48 um. The figures below come from the runs named (records in runs/), on the RTL of
that commit and the flow of the commit that carries this file.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| 900 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty: slice | setup +90.6 ps (sign-off, both modes) | mxq_slice-final-4 | **met** |
| hold at FF, 10 ps uncertainty: slice | +15.8 ps (sign-off) | mxq_slice-final-4 | **met** |
| the same: top | setup -57.9 ps at SS on 65 endpoints; hold met (sign-off, both modes) | mxq-signoff-1 | setup **missed** |
| top placed WNS no worse than -55 ps | -62.3 ps (`l2_rsp_id` and `l2_req_credit` into the sequencer), met by the repair after the tree | mxq-place-11 | **missed** at placement, met after the tree |
| routed without router markers | slice 0 markers, 0 DRC; top: 0 markers in the detailed route, router rules pass at sign-off, but 556 nets reach M8 | mxq_slice-final-4, mxq-signoff-1 | slice met, top **missed** (M8) |
| clock insertion at most 595 ps, skew 100 ps, flat | 559.2 ps, skew 156.0 ps at SS over both levels (`make check-clock-tree`) | mxq-final-1 | skew **missed** |
| SLVT at most 25% of cells | slice 18.9%, top 8.6% (routed, `make check-vt`) | mxq_slice-final-4, mxq-final-1 | met |
| slices start at 53% utilization | 53.0% | `make check-floorplan-final` | met |
| channels between slices at most 12 um | 10.76, 10.91 and 10.76 um | `make check-floorplan-final` | met |
| static IR drop 3% per rail (1% slice, 2% top) | slice 0.34%, top 1.38% (9.7 mV), 1.72% together (sign-off) | mxq_slice-final-4, mxq-signoff-1 (`--only ir`) | met |
| slice power | 34.9 mW on the workload | mxq_slice-final-4 | figure only |
| row bytes per cycle at least 56 | 53.86 | bench `+test=workload` | **missed**, runs/bench-workload.rst |
| engine bytes per cycle at least 56 | 57.05 | bench `+test=workload` | met |
| transposed bytes per cycle at least 28 | 30.06 | bench `+test=workload` | met |
| planned size: slice 24,000 cells, top 17,000 | slice 41,052 (synthesis), top 44,556 (synthesis) | mxq_slice-final-3, mxq-place-11 | over the estimate, doc/plan.rst |
| kit-update ECO | not started | none | open |

Function and logic, from `signoff run --only lock,design,bench,coverage,mutants` on both levels:
design and bench pass (12 runs), coverage is 100% of lines (1,063) and branches (421), and the
mutant check passes (29 of 30 overall and 20 of 20 in control logic at the top; tb/README.rst lists
the survivor). The slice's full run adds gatesim (synthesized and final netlists, from random and
all-ones starts), equivalence and crossings, all passing. `make bench-bad-engine` shows the
lane-write assertion firing on an engine that writes after a reset. The Murphi models pass (`make model`,
2.79 and 2.38 million states). The pipeline model holds the accumulation chains, the aging of
TSTORE rows against fills at a scaled-down limit and the credits that the model's own loads keep,
but not the aging of drains or TZERO rows, nor a read stream that keeps the last credit.

The project's own checks (signoff/scripts/README.rst), on the routed levels of mxq-final-1: the
four-state simulation finds no unknown control output, the Vt mix and the floorplan figures pass
at both levels, and the scan chains shift end to end on the routed netlists (4 in the slice, all
21 of the top through the slices). Flat timing fails on setup at SS (-218.7 ps) and the flat
clock tree on skew (156.0 ps). Each check fails on its bad input.

Known weaknesses, besides the open rows above:
- The accumulation-chain test checks order only. In its chain the engine holds an operation 94.1%
  of the time against 82.4% before, but the chain takes about as long (590 against 596 cycles),
  because the later fills land in the bank the engine reads.
- The slice's worst slew is 319.2 ps against the 320 ps limit, on one 88-load net whose driver
  the ECO moved to SLVT.
- The top's clock tree was balanced on an estimate of its wires. On the routed wires some capture
  clocks come 81 ps before their launch clocks, which gives the worst setup paths.
- The L2 read data reaches all four slices, and flat timing shows 1.75 ns of slew on those nets
  inside the slices, which neither level's own timing sees.
- The ECO stage's incremental route left 8 markers at the clock trunk's buffer pins, which the
  sign-off router check did not find again.
- Three scan flops of the top became SLVT in the ECO stage's slew step, a cell that the kit
  update bans.
- The lane ports and their nets are judged at the top by the 'tool:' rows in signoff/pending.

What is open, in order: setup and slew at the top (a clock tree balanced on routed wire values,
setup repair in the ECO stage), detailed routing held to M7, the flat clock skew and flat timing
into the slices, the row throughput goal, the kit-update ECO and the hand-off views.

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
| `signoff run signoff/mxq_slice.toml`, `signoff run signoff/mxq.toml` | sign-off of each level |
| `make signoff` | both levels from the RTL to GDS, the signoff command on each and our own checks (outside CI; its parts have run stage by stage, not yet as one command from a clean checkout) |
