mxq, sixth sign-off run: the top of the mended RTL
===================================================

``signoff run signoff/mxq.toml -j 7 --out build/signoff/mxq`` on the routed top of
``mxq-final-7`` (third ECO round of commit 0cce2dc), with the slice of the same build as its
hardened partition (its own sign-off PASS on that GDS, the rebuild of ``mxq-place-16``). It ended
in SIGNOFF OPEN: 27 checks passed; electrical, goals and record open, each on its pending row; no
check failed or stopped. The run took 55 minutes.

===========  ======  ==========================================================================
check        result  what it found
===========  ======  ==========================================================================
lock         pass    2 items
design       pass    14 items
bench        pass    16 runs
coverage     pass    3 items
mutants      pass    2 items
gatesim      pass    24 runs
equiv        pass    6 items
rtl          pass    6 items
crossings    pass    7 items
structure    pass    7 items
size         pass    2 items
placement    pass    4 items
macros       pass    11 items
grid         pass    7 items
power        pass    164.3 mW on the workload at TT, each slice at 35.02 mW of its own run
ir           pass    VDD 1.68% (11.8 mV), VSS 1.75% (12.3 mV), at most 2%
lvs          pass    7 items
routing      pass    0 of 76,604 signal nets open, 0 violations, 0 shorts, no net above M7
drc          pass    no marker on the 216 of 1,080 windows that the deck ran, outside the 19
                     rules that stock blocks break too
corners      pass    11 items
parasitics   pass    0 of 76,545 loaded nets without parasitics at SS, TT and FF
slack        pass    setup +21.8 ps at SS in func (``g_merge[0].u_store_merge/take_q[3]`` to
                     ``g_merge[3].u_store_merge/wdata[8]``), hold +6.9 ps at FF
                     (from ``g_merge[0].u_store_merge/wdata[127]``), +15.7 ps at TT, +26.1 ps
                     at SS; shift passes
electrical   open    slew: 16 pins over 320 ps at SS (worst 492.3 ps at ``wire25589/A``, then
                     376.0 ps at ``wire25521/A``), 5 at TT and 5 at FF, in both modes;
                     capacitance passes; a pending row
clocks       pass    16 items; port skew 24.7 ps at SS against 55.6 ps
sdc          pass    23 items
constrained  pass    19 items
exceptions   pass    3 items
levels       pass    the slice's own run passes on the same GDS
goals        open    row throughput 53.39 against 56, a pending row
record       open    a pending row: no figures of the top are recorded until its checks pass
===========  ======  ==========================================================================

=============================  ====================  ====================
figure                         mxq-signoff-5         mxq-signoff-6
=============================  ====================  ====================
RTL                            commit 7428944        commit 54621ea
setup at SS, func              +1.6 ps               +21.8 ps
hold at FF, func               +7.8 ps               +6.9 ps
slew misses at SS              8                     16
worst slew at SS               411.1 ps              492.3 ps
IR drop VDD / VSS              1.68% / 1.75%         1.68% / 1.75%
power on the workload          164.4 mW              164.3 mW
routing and DRC markers        0                     0
=============================  ====================  ====================

Reading. Setup gained 20 ps over mxq-signoff-5 because the third ECO round now reads the port
budgets as the sign-off does (``mxq-final-7``). The slew misses are the 16 of the final report
(runs/mxq-final-7.rst): long repeater and store merge nets that the second round's detailed route
of every signal net laid through the band above the slices, longer than its repair estimated.
They need another route of those nets, which the kept wires of every later round have left no
room for so far.
