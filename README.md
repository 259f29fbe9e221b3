# prestwick-MXQ

MXQ is the matrix access-execute queue unit of a server processor. Each four-core cluster drives its
matrix engine through it: the cores push 128-bit tile instructions and 64-bit scalars into
credit-based queues, and MXQ splits the stream into an access side, which moves 64-byte tile rows
between the L2 and a 32 KiB tile store, and an execute side, which hands operations to the engine
and lets it read and write tile rows over four lanes. A scoreboard on the 32 tile slots orders the
two sides, so loads run ahead of compute. The block is a top level `mxq` with four hardened
`mxq_slice` partitions and 19 SRAM macros, on ASAP7 at 900 MHz.

![routed mxq_slice (run mxq_slice-final-2)](runs/mxq_slice.png)

The specification is in doc/: the plan (doc/plan.rst), the interface specification
(doc/interface.rst), the design review (doc/design_review.rst) and the integration notes
(doc/integration.rst).

## Status

The block is **not signed off**: the slice is, the top is not yet routed.

`mxq_slice` passes sign-off in full. Its last run, `signoff run signoff/mxq_slice.toml` on the
routed slice of mxq_slice-final-4, ended in **SIGNOFF PASS** (28 checks passed, 6 not applicable),
with setup +90.6 ps at SS and hold +15.8 ps at FF in both modes, no router or DRC marker, and no
pending row of the slice. The slice now holds 30 ps more hold margin on the lane inputs that
meet the top's ports directly.

The top's global route overflowed over the slices in mxq-route-1. A trial (mxq-route-2) showed
that the router stepped the lane nets that the top also uses sideways over the slices, where the
top has no horizontal layer. Those ports now stand in the channels beside their slices, and the
top's global route has no overflow (mxq-route-4). With global routing by resistance and the top's
own repair on the global routes, setup is +20.1 ps and hold -10.3 ps on four endpoints there.
Detailed routing (mxq-route-5) left 246 markers after 12 passes and some nets unrouted, so the
top has no routed database, GDS or sign-off run yet, and each of its checks that needs one stands
in signoff/pending. The markers come from pins on the north edge that sit on the M5 straps, from
the wires that reach the slices' north pins, and from the clock trunk's wide rule below M6. The
next placement (mxq-place-12) keeps every north-edge pin off the straps, and the tree now keeps
the trunk's double width on M6 and M7 only. With both, the tree ends at setup +21.4 ps and hold
-10.3 ps on the estimate (mxq-cts-9), and the global route has no overflow, setup +20.2 ps and hold
-7.2 ps on one SI pin (mxq-route-6). Neither change has been through detailed routing yet.

The RTL is frozen (doc/plan.rst, RTL freeze) at the commit that brought in the accumulation
chains and the aged bank accesses, and the outlines are fixed: slice 124.74 um square, die
540.0 x 195.48 um. The figures below come from the runs named (records in runs/), on the RTL of
that commit and the flow of the commit that carries this file.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| 900 MHz, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty: slice | setup +90.6 ps (sign-off, both modes) | mxq_slice-final-4 | **met** |
| hold at FF, 10 ps uncertainty: slice | +15.8 ps (sign-off) | mxq_slice-final-4 | **met** |
| the same: top | on the global routes after repair, setup +20.2 ps and hold -7.2 ps at FF (one endpoint) | mxq-route-6 | **open**: not routed |
| top placed WNS no worse than -55 ps | -62.3 ps (`l2_rsp_id` and `l2_req_credit` into the sequencer), met by the repair after the tree | mxq-place-11 | **missed** at placement, met after the tree |
| routed without router markers | slice 0 markers, 0 DRC; top: global route without overflow, detailed route 246 markers and unrouted nets | mxq_slice-final-4, mxq-route-5 | slice met, top **open** |
| clock insertion at most 595 ps, skew 100 ps, flat | slice alone 204 ps, skew 25.2 ps (sign-off); top estimate: latest register of either level 569.1 ps | mxq_slice-final-4, mxq-cts-9 | flat figure **open** |
| SLVT at most 25% of cells | slice 18.9% (routed), top 9.4% (clock tree) | mxq_slice-final-4, mxq-cts-8 | met |
| slices start at 53% utilization | 53.0% | `make check-floorplan-final` | met |
| channels between slices at most 12 um | 10.76, 10.91 and 10.76 um | `make check-floorplan-final` | met |
| static IR drop 3% per rail (1% slice, 2% top) | slice 0.34% (sign-off); top not routed | mxq_slice-final-4 | slice met |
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
2.79 and 2.32 million states). The pipeline model holds the accumulation chains, and the aging of
TSTORE rows against fills at a scaled-down limit, but not the aging of drains or TZERO rows.

The project's own checks (signoff/scripts/README.rst): the four-state simulation finds no unknown
control output and the slice's scan chains shift end to end on its routed netlist (both rerun on
mxq_slice-final-4), and each fails on its bad input. The Vt mix and floorplan figures passed at both
levels in the earlier pass; the floorplan checker now also holds the lane pins to their slice and
channel, and fails on a port moved under a slice. The top's scan shift, flat timing and clock-tree
scripts need the routed top, so they fail for now (rows in signoff/pending).

Known weaknesses, besides the open rows above:
- A row-major TSTORE that waits for write credits or tags under a continuous read stream has no
  bound on its wait (the aging rule counts only bank waits), and no test covers it.
- The accumulation-chain test checks order only. In its chain the engine holds an operation 94.1%
  of the time against 82.4% before, but the chain takes about as long (590 against 596 cycles),
  because the later fills land in the bank the engine reads.
- The slice's worst slew is 319.2 ps against the 320 ps limit, on one 88-load net whose driver
  the ECO moved to SLVT.
- The top's hold repair on the global routes stops at once (EST-0104), so its last hold misses
  rest on the ECO stage's hold buffers, which have run only on the slice, where they found none.

What is open, in order: the top's detailed route (north-edge pins off the M5 straps, the slices'
north pins, the trunk's rule below M6), then its ECO, GDS and sign-off run; the flat timing,
insertion and IR figures; the row throughput goal; the kit-update ECO and the hand-off views.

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
| `make signoff` | both levels from the RTL to GDS, the signoff command on each and our own checks (outside CI; not yet run to the end, since the top does not route) |
