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

