mxq, fourth full sign-off run: the trunk held out of the second ECO round's route
===================================================================================

``signoff run signoff/mxq.toml -j 7 --out build/signoff/mxq`` on the routed top of
``mxq-final-5``, with the slice of ``mxq_slice-final-5``, under the pending rows written after
mxq-signoff-3. It ended in SIGNOFF FAIL (22 checks passed; failed: drc, lvs; open: routing, ir,
slack, electrical, goals, record). LVS fails only on its pending row, under which nothing fails
any more; drc fails on one spot that no row named. Both rows are mended since (the LVS row
removed, a drc row added), so the failures that remain are all on the pending list.

===========  ======  ==========================================================================
check        result  what it found
===========  ======  ==========================================================================
lock, size,  pass    as in mxq-signoff-3
placement,
structure,
grid, design,
crossings,
equiv,
coverage,
bench
parasitics   pass
corners      pass    11 items
macros       pass    11 items
power        pass
gatesim      pass    24 runs
rtl          pass    6 items
mutants      pass    2 items
clocks       pass    16 items
constrained  pass    19 items
exceptions   pass    3 items
sdc          pass    23 items
levels       pass    the slice's own sign-off judged the GDS that the top reads
lvs          fail    no short and no open; the only miss is the pending row for the two shorts of
                     mxq-signoff-3, which the run asks to remove (removed since)
drc          fail    M4.S.1 twice at (286.74, 141.50) um, on the 216 of 1,080 windows that the
                     deck ran
routing      open    one spot: an M4 end-of-line keep-out and an M4 spacing marker between VDD
                     and the signal ``_12310_`` at (286.74, 141.50) um; no marker at the trunk
ir           open    5.37% on VDD and 4.90% on VSS, as in mxq-signoff-3
slack        open    setup -61.6 ps at SS in func, 29 of 24,092 endpoints, -0.511 ns in all;
                     hold passes at every corner in both modes
electrical   open    slew: 9 pins over 320 ps at SS (worst 411.7 ps at ``wire26849/A``), 5 at TT,
                     4 at FF, in both modes
goals        open    row throughput 53.39 against 56
record       open    no figures of the top are recorded until its checks pass
===========  ======  ==========================================================================

Reading. Against mxq-signoff-3 the trunk's class is gone: no short, no open, and none of the 302
spacing markers between the trunk and signals. The one spot left is a VDD cut stack from an M5
strap at x 286.69 um to the M1 and M2 rails at y 141.48 um: its VIA45's M4 enclosure
(286.632 to 286.752 by 141.457 to 141.503 um) and an M4 wire of ``_12310_`` (from an AO21 at x
299.8 um to a register at x 282.7 um) closer than 24 nm. The second round's router ended with no
marker in its own view. mxq-signoff-3 had one spot of the same kind on M3 (VSS and ``_03252_``).
Why the router does not see these stack enclosures is not read yet.

Own checks on the same pair (``make -j4 check-flat-timing check-clock-tree check-vt
check-floorplan-final``):

- ``check-floorplan-final`` and ``check-vt`` pass.
- ``check-clock-tree`` passes: flat insertion 582.2 ps at SS and 382.4 ps at FF over 31,956
  sinks, skew 51.5 ps at SS and 36.3 ps at FF.
- ``check-flat-timing`` fails on func setup at SS alone: -61.64 ps (TNS -507.75 ps); func hold
  +19.34 ps at SS and +3.45 ps at FF, shift setup +58.91 ps at SS, shift hold +18.52 ps at SS and
  +3.99 ps at FF.
- ``make check-scan check-xprop`` on the same pair: the top's 21 chains and the slice's four
  shift through; the four-state check passes.
