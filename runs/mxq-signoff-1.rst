mxq, first full sign-off run
============================

``signoff run signoff/mxq.toml -j 8`` on the routed top of ``mxq-final-1``, with the slice of
``mxq_slice-final-4`` as its hardened partition. It was the first run of the top's layout,
timing and logic checks, and it ended in SIGNOFF FAIL.

===========  ======  ==========================================================================
check        result  what it found
===========  ======  ==========================================================================
lock         pass
design       pass    14 items
bench        pass    16 runs
coverage     pass
gatesim      pass    24 runs, synthesized and final netlists
size         pass
placement    pass
macros       pass
grid         pass
power        pass
corners      pass
lvs          pass    metal and vias traced to the cells' and the slices' pins
equiv        fail    10,308 registers differ: the top's configuration had no [[inserted]] scan
rtl          fail    the same cause
structure    fail    ``ahb_htrans[0]`` unread, not listed under [[allow]]
crossings    fail    87 crossings with no [[crossing]] entry (handshake, resets, held data)
parasitics   fail    1,048 lane nets without parasitics (port and slice pin share their shape)
electrical   fail    slew: 159 pins over at SS (worst 384 ps), 10 at TT, 7 at FF; 1,048 lane
                     ports without a buffer of the top's own
slack        fail    setup -57.9 ps at SS in func, 65 endpoints, -0.797 ns in all; hold and shift
                     pass (hold at FF +0.1 ps)
routing      fail    rules and connectivity pass, but 556 nets have pieces on M8
ir           error   the feed points lay on no M9 strap: the generator had VDD and VSS swapped
drc          fail    17 M6.W.3 and 8 M7.W.3 (the trunk's double width is an even multiple of the
                     minimum), 15 M8.S.5 beside the signal wires on M8; 216 of 1,080 windows
levels       fail    the slice's GDS had been written again from the same database after its
                     own run, which therefore judged another file
record       error   runs/signoff.csv has no row of the top yet
goals        open    row throughput 53.86 against 56, a pending row
clocks       pass
sdc          pass
constrained  pass
mutants      pass
===========  ======  ==========================================================================

The entries for scan, crossings and the unread input went into ``signoff/mxq.toml``, and
``signoff run --only structure,crossings,equiv`` and ``--only rtl`` then passed all four
(``build/signoff/mxq_logic``, ``build/signoff/mxq_rtl``). The feed points were written again
from the routed top's straps (``signoff/scripts/bump_sources.py``), and ``--only ir`` then passed
with a drop of 1.38% (9.7 mV) at the top, 1.72% with the slice's 0.34%
(``build/signoff/mxq_ir``). 

Worst setup path (``timing/func/SS/setup.rpt``)::

    u_sequencer.credits[2]$_SDFF_PN0_/QN to u_sequencer.read_addr[21]$_DFFE_PP_/D  -57.9 ps

Verdict line of the run::

    SIGNOFF FAIL mxq (not signed off): 17 passed; failed: equiv, rtl, structure, crossings,
    routing, ir, drc, parasitics, slack, electrical, levels, record; open: goals; not applicable:
    frozen, antenna, rebuilt, faults

The slice's own sign-off was run again on its rewritten GDS and passed (28 checks), and
``signoff run --only levels`` on the top then passed.

The port-buffer and parasitics items stand as 'tool:' rows in ``signoff/pending``. The plan puts
each lane's ports on its slice's pins at the die's south edge, so those nets have no wire and no
cell of the top's own. The slice's own run finds the buffer behind each such pin.
