Workload throughput
===================

The bench's workload run measures the bytes moved per cycle by the access side (L2 read beats and
write requests) and by the engine lanes over a window of ten phases of a double-buffered loop on
core 0, and the transposed moves over a second window. The goals are 56, 56 and 28 bytes per cycle.
Every figure below is from ``signoff run signoff/mxq.toml --only design,bench`` on the RTL named.

=========================================================== ======= ======= ==========
RTL and workload                                            row     engine  transposed
=========================================================== ======= ======= ==========
first sequencer, one instruction at a time                  41.33   44.46   30.85
read walker and bank walker side by side                    50.44   54.07   30.74
store-queue entry freed at take-over, stores ahead of loads 54.41   57.57   30.06
the same with reads paced while the bank walker is busy     51.94   54.50   29.90
=========================================================== ======= ======= ==========

Cause. In the first sequencer one access instruction ran at a time and the next was picked a cycle
after the last one ended, so back-to-back loads left an idle request cycle per tile and stores five.
Two walkers that choose their next instruction a cycle ahead removed the gaps. The 4-entry store
queue then held each store until its 16th write, so the core's in-order dispatch stalled behind
stores, and the program put the stores of a phase behind the loads of the phase after next, which
the memory-order rule made them wait for. Freeing the entry at take-over (its range kept in one of
two in-flight records for the memory-order check) and issuing the stores first raised the row figure
to 54.41.

What is left. A trace of the window (``+trace``) shows the L2 request slot busy 85% of the window. The
read walker sends a phase's 80 reads as fast as credits allow. Their fills then arrive as a burst 16
to 32 cycles later and take every bank cycle, so the store walker, which needs a bank cycle for each
row before its write request, waits and the request slot idles (for example cycles 1006 to 1032 of
the committed run, which carry only 12 writes). Pacing the reads to every other cycle while the bank
walker is busy cut the read rate more than it helped the writes, and it also broke the hazards run's
check that a load passes a store it does not overlap, so it was reverted.

Open. The row figure misses its goal of 56 by 1.6 bytes per cycle. A scheduler that balances reads
and writes by the fills in flight, not by a fixed pace, is the next candidate. The item stands in
signoff/pending with this figure.

After the RTL freeze commit. The aged bank accesses (a drain, TZERO or TSTORE that has waited 32
cycles holds new row-major reads) and the accumulation chains changed the figures of the same
workload to row 53.86, engine 57.05 and transposed 30.06 bytes per cycle (function sign-off of the
slice's final run and of the top, ``signoff run ... --only lock,design,bench,coverage,mutants``).
The row figure lost about 0.6, which we take to be the held reads, although no trace of the new
run was read to confirm it. The miss grows to 2.1 bytes per cycle, and the engine figure still
meets its goal.

Bounded store wait and fills in flight
--------------------------------------

A row-major TSTORE now also counts the cycles in which the read walker keeps the last credit, and an
aged one lets its writes have it (interface specification, "L2 port", waiting bank accesses). The
same workload gives row 53.39 and engine 56.42 with it, against 53.86 and 57.05 before. The bench's
``+trace`` lines and the sequencer's state, printed each cycle from a local build of the bench with
a probe bound into the sequencer, show where the window's 1,900 cycles go:

=============================================================== ========
request slot of the L2 port                                     cycles
=============================================================== ========
used by a read or a write                                       1,586
idle, neither walker has an instruction                         150
idle, no load left and the store's row lost the bank to a fill  107
idle, an aged access holds the reads and a fill takes the bank  53
idle, other                                                     4
=============================================================== ========

The last but one row was 26 cycles before the bound, because the new count ages more stores. The
idle cycles with no instruction come from the loop itself. The engine sets its pace: it ends an
operation every 32 cycles within a phase, and a phase's loads wait for the operations two phases
back that read their slots. Its lane 0 is refused in 217 of the window's cycles, 174 of them for a
fill into the bank that it streams. For example, from cycle 697 to 722 it asks for slot 9 while the
fills of slots 5, 3 and 1 of the same phase take bank 1 in every cycle.

Attempt. While the bank walker has a row-major store, a row-major read waits once 20 fills are on
their way, so that a run of reads comes back as a shorter burst and leaves bank cycles to the
store's rows and to the lane. In the local build, limits of 12 to 24 gave a row figure of 53.11 to
53.93, with 20 the best, and over six seeds of the workload (``+seed=1`` to ``6``) the mean row
figure went from 53.40 to 53.80. From ``signoff run signoff/mxq.toml --only lock,design,bench -j 2``:

======================================= ======= ======= ========== ========== ==================
RTL                                     row     engine  transposed mixed      bench
                                                        stream     transposed
======================================= ======= ======= ========== ========== ==================
with the bounded store wait             53.39   56.42   34.93      30.06      12 of 12 pass
the same, reads wait at 20 fills        53.93   56.59   34.93      30.06      10 of 12 pass
======================================= ======= ======= ========== ========== ==================

Both hazards runs failed (seed 1: "line 01f read in cycle 4608, after the last write of an older
store it does not overlap (line 000, cycle 4607)"). The load that passes a waiting store now waits
for fills while the store's writes go, so the rule also breaks the bench's check that such a load is
not held back, as the paced reads did before. The change was reverted. In the local build, other
rules did no better. Limiting the fills only while the lane streams the load's bank gave row 54.47
but engine 54.67, under its goal. Putting reads ahead of the store's rows, at take-over, for the
last credit or while few fills are on their way, gave 40.19 to 53.67, and giving the last credit to
writes gave 52.98. The row figure stays at 53.39, 2.6 bytes per cycle under its goal. What would
help is a loop whose loads of a phase are all in before the engine starts that phase, which the
sequencer cannot bring about alone.

Transposed stream
-----------------

The transposed goal is now at least 32 bytes per cycle, the rate that the requirements give for one
transpose stage, taken over transposed loads and stores back to back. The workload run ends with
twelve transposed TLOADs and twelve transposed TSTOREs on core 0 in turn, under the bench's L2 (16 to
32 cycles). The bench lets the first 64 units of 64 bytes (transposed read beats and write requests)
pass while both stages fill and measures the next 256 (*MXQ testbench*, Transposed stream). The
window of the earlier transposed moves, from their first request to the TSYNC after them, is printed
beside it as ``mixed_transposed_bytes_per_cycle`` with no goal. The second row is from ``signoff run
signoff/mxq.toml --only lock,design,bench -j 2``. The first is from the same bench built with
Verilator on the RTL of the freeze commit, because the command reads the RTL of the working tree.

============================================== ======= ======= ========== ==========
RTL                                            row     engine  transposed mixed
                                                               stream     transposed
============================================== ======= ======= ========== ==========
RTL freeze commit                              53.86   57.05   34.93      30.06
write-credit waits of a TSTORE counted         53.39   56.42   34.93      30.06
============================================== ======= ======= ========== ==========

The stream meets the goal. The window matters: over the whole stream, from the control before its
first move to its last unit, the same RTL gives 32.99, and a stream of 24 moves gives 35.04 in a
window of the same kind. A trace of the sequencer's state (a copy of the RTL with a print added)
shows both stages busy in 92% of the window's 469 cycles. A stage held by a load waits for the round trip of its 16 reads, as the plan
expects. The stage held by a store is held over that round trip too, because a store's column is put
only in a cycle in which no transposed beat is at the pins. In the window the stores' put phases took
240 cycles for 122 columns, and 110 of the other cycles were lost to the loads' beats. A store
therefore holds its stage for about 48 cycles (16 reads, an idle cycle and about 30 of puts) where
33 would do.
