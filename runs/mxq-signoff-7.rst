mxq, seventh sign-off run: the third ECO round with the slice's slew tables
===========================================================================

``signoff run signoff/mxq.toml -j 6 --out build/signoff/mxq`` on the routed top of
``mxq-final-8`` (third ECO round of commit 629f9cd), with the slice of the same build as its
hardened partition (its own sign-off PASS on that GDS) read through its views with slew tables
(``views/`` of ``tables-slice``, commit 330141b). It ended in SIGNOFF OPEN: 28 checks passed;
goals and record open, each on its pending row; no check failed or stopped. The run took 66
minutes beside the kit-update ECO of the top (8 threads) and the scan shift check.

===========  ======  ==========================================================================
check        result  what it found
===========  ======  ==========================================================================
lock         pass    2 items
design       pass    14 items
bench        pass    16 runs
coverage     pass    lines 100% (1,072), branches 100% (431)
mutants      pass    29 of 30, 20 of 20 in control logic
gatesim      pass    24 runs
equiv        pass    6 items
rtl          pass    6 items
crossings    pass    7 items
structure    pass    7 items
size         pass    45,011 cells, at most 51,000
placement    pass    4 items
macros       pass    11 items
grid         pass    7 items
power        pass    164.3 mW on the workload at TT
ir           pass    VDD 1.68% (11.8 mV), VSS 1.75% (12.3 mV), at most 2%
lvs          pass    7 items
routing      pass    0 of 76,948 signal nets open, 0 violations, 0 shorts, no net above M7
drc          pass    no marker on the 216 of 1,080 windows that the deck ran, outside the 19
                     rules that stock blocks break too
corners      pass    11 items
parasitics   pass    0 of 76,889 loaded nets without parasitics at SS, TT and FF
slack        pass    setup +20.5 ps at SS in func (``l2_rsp_id[3]`` to
                     ``u_sequencer.acc_stage_op[4]``), hold +8.4 ps at FF (into the scan
                     input of ``u_dispatch.g_store_queue[3].g_entry[0].entry_q[67]``), +16.7 ps at TT,
                     +26.2 ps at SS; shift passes
electrical   pass    slew: no pin over 320 ps, worst 309.5 ps at SS
                     (``g_merge[2].u_store_merge/_1172_/B``), 287.3 ps at TT, 290.7 ps at FF;
                     capacitance: worst 14.3 fF at SS against 23.04 fF
clocks       pass    16 items; port skew 25.3 ps at SS against 55.6 ps
sdc          pass    23 items
constrained  pass    19 items
exceptions   pass    3 items
levels       pass    the slice's own run passes on the same GDS
goals        open    row throughput 53.39 against 56, a pending row
record       open    a pending row: no figures of the top are recorded until its checks pass
===========  ======  ==========================================================================

=============================  ====================  ====================
figure                         mxq-signoff-6         mxq-signoff-7
=============================  ====================  ====================
layout                         mxq-final-7           mxq-final-8
slice's views                  scalar constraints    slew tables
setup at SS, func              +21.8 ps              +20.5 ps
hold at FF, func               +6.9 ps               +8.4 ps
slew misses at SS              16                    0
worst slew at SS               492.3 ps              309.5 ps
IR drop VDD / VSS              1.68% / 1.75%         1.68% / 1.75%
power on the workload          164.3 mW              164.3 mW
cell area                      10,679.6 um2          10,774.1 um2
routing and DRC markers        0                     0
=============================  ====================  ====================

Reading. The slew misses are gone: the third round split the routed nets that its extracted wires
left over 280 ps and routed every signal net again, and its new route laid none of them over 320
ps. The slice's inputs are now priced at the slew that arrives there; ``make check-flat-timing``
on the same pair of layouts passes (func setup +20.93 ps at SS, hold +8.43 ps at FF), where it
failed by 21.26 ps on ``mxq-final-7``.
