mxq, second full sign-off run: the new floorplan
================================================

``signoff run signoff/mxq.toml -j 8 --out build/signoff/mxq`` on the routed top of
``mxq-final-2`` (flow of commit eaca569, both ECO rounds), with the slice of ``mxq_slice-final-5``
as its hardened partition. It ended in SIGNOFF FAIL (21 checks passed; failed: routing, drc, lvs,
parasitics, slack, electrical, levels; open: goals, record). The project's own checks ran on the same
pair (``make check-xprop check-flat-timing check-clock-tree check-vt check-floorplan-final``, and
``check-scan``).

===========  ======  ==========================================================================
check        result  what it found
===========  ======  ==========================================================================
lock         pass    2 items
size         pass
placement    pass
structure    pass    7 items
grid         pass    7 items
coverage     pass
design       pass    14 items
crossings    pass    7 items
bench        pass    16 runs
equiv        pass    6 items
corners      pass    11 items
macros       pass    11 items
power        pass    4 items
gatesim      pass    24 runs
ir           pass    static, 44 feed points a supply
rtl          pass    6 items
mutants      pass    2 items
parasitics   fail    every net has parasitics now, lane nets included; the only miss is the
                     pending row itself, which the run asks to remove (removed since)
electrical   fail    slew: 8 pins over 320 ps at SS (worst 381.8 ps at ``wire26915/A``, 365.5 ps
                     at ``clock_trunk_west/A``), 5 at TT and at FF, in both modes; the lane ports'
                     buffers pass, and the pending row for them is removed
slack        fail    setup -55.5 ps at SS in func (63 endpoints, -1.219 ns in all); hold -17.9 ps
                     at FF (483 endpoints, -3.583 ns in all), -9.8 ps at SS (1 endpoint), -6.6 ps
                     at TT (6); the same in shift
lvs          fail    one short, VDD to ``net27915``, on V6 at (276.30, 124.37) um
routing      fail    the same short (two M6 Short markers: VDD and the slice's obstruction);
                     nothing on M8 or M9, and the pending row for the top layer is removed
drc          fail    no marker on the 216 of 1,080 windows that the deck ran (the trunk's and
                     M8 markers of the previous floorplan are gone); the only miss is the
                     pending row itself (removed since)
constrained  pass    19 items
sdc          pass    23 items
levels       fail    no run of the slice's own has judged its GDS: the slice's final stage ran
                     again after its ECO stage (byte-identical database, a new GDS file), and
                     the slice's sign-off was not run again on it
goals        open    row throughput 53.39 against 56, a pending row
record       open    the pending row: no figures of the top are recorded until its checks pass
===========  ======  ==========================================================================

The own checks on the same pair:

- ``check-floorplan-final``, ``check-vt`` (SLVT 8.7%), ``check-xprop`` and ``check-scan`` (the
  top's 21 chains and the slice's four shift through) pass.
- ``check-flat-timing`` fails: func setup -55.53 ps at SS; hold -13.25 ps at SS and -26.18 ps at FF
  (TNS -6,255.8 ps) in func, -14.00 and -25.50 ps in shift.
- ``check-clock-tree`` fails on insertion alone: 804.6 ps at SS over 31,956 sinks (at most 595 ps),
  578.2 ps at FF; flat skew 76.5 ps at SS and 67.3 ps at FF, both under 100 ps. The latest sink is
  a slice's bank macro clock pin.

Reading. The run closes three items of the previous floorplan's run (``mxq-signoff-1``): the lane
ports now have buffers and wires of the top's own, their nets have parasitics, and no signal
reaches M8. The flat skew is within its limit at both corners for the first time. What fails
comes from the second ECO round's reroute of the clock trunk (``runs/mxq-final-2.rst``): about
200 ps more insertion everywhere (804.6 ps), hold at the L2 input ports, whose constraints fix the
tree's latency, the setup paths that cross trunk branches, and the slew at the trunk's west
buffer; and from one spot at slice 2's west edge, where the router's M6 wire meets the slice's VDD
pin 1.08 um inside its outline.
