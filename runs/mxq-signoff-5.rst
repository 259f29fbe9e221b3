mxq, fifth sign-off run: the third ECO round and the stronger grid
==================================================================

``signoff run signoff/mxq.toml -j 7 --out build/signoff/mxq`` on the routed top of
``mxq-final-6`` (flow of commit bdffbd2), with the slice of ``mxq_slice-final-5`` as its hardened
partition (its own sign-off PASS on that GDS). It ended in SIGNOFF FAIL: 23 checks passed;
routing, drc and slack failed only on their pending rows ("nothing fails under the pending row":
removed since); ir, electrical, goals and record open.

===========  ======  ==========================================================================
check        result  what it found
===========  ======  ==========================================================================
lock         pass    2 items
design       pass    14 items
bench        pass    16 runs
coverage     pass
mutants      pass    2 items
gatesim      pass    24 runs
equiv        pass    6 items
crossings    pass    7 items
placement    pass    4 items
macros       pass    11 items
grid         pass    7 items; the added M8 and M9 straps and their arrays are connected
power        pass    164.4 mW on the workload at TT, four slices at 35.0 mW each
ir           open    VDD 1.68% (11.8 mV) at the 551 feed points of the bump pads; VSS did not
                     run, since one feed point (x 31.0, y 178.6 um) lay above the VSS straps,
                     which end at 177.87 um, where the VDD straps end at 180.27 um
lvs          pass    7 items
routing      fail    only on its pending row: no marker, the M4 spot of mxq-signoff-4 is gone
drc          fail    only on its pending row: no marker on the 216 of 1,080 windows that the
                     deck ran outside the 19 rules that stock blocks break too; M8.S.8 and M9.S.8
                     (stock rules) rose from 9 and 21 to 30 and 86 with the added straps
corners      pass    11 items
parasitics   pass    3 items
slack        fail    only on its pending row: setup +1.6 ps at SS in func, hold +7.8 ps at FF,
                     +15.6 ps at TT, +23.3 ps at SS; shift passes
electrical   open    slew: 8 pins over 320 ps at SS (worst 411.1 ps at ``wire26849/A``), 5 at TT
                     and 5 at FF, in both modes; a pending row
clocks       pass    16 items
sdc          pass    23 items
constrained  pass    19 items
exceptions   pass    3 items
levels       pass    the slice's own run passes on the same GDS
goals        open    row throughput 53.39 against 56, a pending row
record       open    a pending row: no figures of the top are recorded until its checks pass
===========  ======  ==========================================================================

The feed points were corrected (``signoff/scripts/bump_sources.py`` takes each net's own strap
span), and ``signoff run signoff/mxq.toml --only ir -j 2 --out build/signoff/mxq_ir`` on the same
database read VDD 1.68% and VSS 1.75% (12.3 mV) against 2%, failing only on the pending row of
the drop, which is removed since.

=============================  ====================  ====================
figure                         mxq-signoff-4         mxq-signoff-5
=============================  ====================  ====================
setup at SS, func              -61.6 ps (29)         +1.6 ps
hold at FF, func               +8.2 ps               +7.8 ps
slew misses at SS              9                     8
IR drop VDD / VSS              5.37% / 4.90%         1.68% / 1.75%
routing and DRC markers        1 spot (M4)           0
=============================  ====================  ====================

Own checks on the same pair (``make -j3 check-flat-timing check-clock-tree check-vt
check-floorplan-final``, then ``make check-scan check-xprop``):

- ``check-flat-timing`` passes: func setup +1.64 ps at SS and +139.26 ps at FF, hold +18.71 ps at
  SS and +3.35 ps at FF; shift setup +59.10 and +472.66 ps, hold +17.76 and +2.88 ps.
- ``check-clock-tree`` passes: insertion 584.9 ps at SS and 384.6 ps at FF over 31,956 sinks,
  skew 53.9 and 38.5 ps.
- ``check-vt`` (SLVT 9.5% at the top, 18.9% in the slice) and ``check-floorplan-final`` (7 rules)
  pass.

``make check-scan check-xprop``: the top's 21 chains and the slice's four shift through, and no
control output is unknown after reset. ``make own-checks-bad`` on the same databases: each of the
six checks fails on its bad input.
The top's flat hold at FF (+3.35 ps) is the figure with least room.
