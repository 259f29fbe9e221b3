mxq, third full sign-off run: the trunk's wires put back after each ECO route
==============================================================================

``signoff run signoff/mxq.toml -j 8 --out build/signoff/mxq`` on the routed top of
``mxq-final-4`` (flow of commit 28da729, both ECO rounds with the trunk's wires copied and put
back), with the slice of ``mxq_slice-final-5`` as its hardened partition, whose own sign-off had
run on the same GDS. It ended in SIGNOFF FAIL (23 checks passed; failed: routing, ir, lvs,
slack; open: electrical, goals, record). The project's own checks ran on the same pair.

===========  ======  ==========================================================================
check        result  what it found
===========  ======  ==========================================================================
lock         pass    2 items
size         pass
placement    pass
structure    pass    7 items
grid         pass    7 items
design       pass    14 items
crossings    pass    7 items
equiv        pass    6 items
coverage     pass
bench        pass    16 runs
parasitics   pass    every loaded net has extracted parasitics
corners      pass    11 items
gatesim      pass    24 runs
macros       pass    11 items
power        pass    164.35 mW on the workload (each slice counted at 35.02 mW)
mutants      pass    2 items
rtl          pass    6 items
drc          pass    no marker on the 216 of 1,080 windows that the deck ran
clocks       pass    16 items
exceptions   pass    3 items
constrained  pass    19 items
sdc          pass    23 items
levels       pass    the slice's own sign-off judged the GDS that the top reads
electrical   open    slew: 10 pins over 320 ps at SS (worst 442.2 ps at ``wire26849/A``, 343.1
                     ps at ``wire26791/A``), 4 at TT and at FF, in both modes; under the pending
                     row, whose reason (the trunk routed again, mxq-signoff-2) no longer holds
slack        fail    setup -53.2 ps at SS in func (15 of 24,092 endpoints, -0.445 ns in all),
                     under its pending row; hold passes at every corner in both modes, so the
                     pending hold row is to be removed, which the run asks for
lvs          fail    2 shorts: ``clock_trunk_middle_2_out`` to ``net29616`` on M3 at
                     (244.27, 141.00) um, ``clock_trunk_east_out`` to a store merge's
                     ``net16281`` on M6 at (349.72, 161.36) um
ir           fail    static drop 5.37% on VDD (37.6 mV) and 4.90% on VSS (34.3 mV), at most 2%
routing      fail    the two shorts; 275 M6 and 23 M7 spacing markers, two M6 corner spacing
                     and two M6 end-of-line spacing markers, nearly all between a clock trunk
                     net (mostly ``clock_trunk_west_out``) and a signal; one M3 spacing between
                     VSS and ``_03252_``
goals        open    row throughput 53.39 against 56, a pending row
record       open    the pending row: no figures of the top are recorded until its checks pass
===========  ======  ==========================================================================

Reading.

- Routing and LVS. The trunk runs on M6 and M7 under a 0.160 um rule. The ECO rounds' detailed
  router reads a kept net's wire at each layer's default width, not at the width of the rule that
  the wire's segments carry (in the router's public source, its database reader passes over the
  rule's record and takes the layer's width; the markers agree), so in its own view the trunk is
  0.032 um wide and it routes signals on the neighbouring tracks. In mxq-signoff-2 the
  second round had routed the trunk itself, under the rule, and these markers did not occur. The
  two shorts lie on the two trunk nets that the second round's router rewrote in other shapes
  (``clock_trunk_middle_2_out`` and ``clock_trunk_east_out``, ``FLW-0824`` in mxq-final-4): it
  routed signals where its own version had moved, and the round put the route stage's version
  back over them.
- IR. ``ir/VDD.voltage.csv`` gives the lowest voltages at the four slices' instance nodes (slice
  1 0.6624 V, slice 3 0.6671 V, slice 2 0.6703 V, slice 0 0.6722 V at 0.7 V), then about 24 mV
  at the lane strip's rows at the south edge. mxq-signoff-2 read 1.47% and 1.24% on the previous
  build of the same floorplan and grid; the stages that changed since are the route stage's strap
  trim (design review K15) and the side-strip blockages (K16). Over slice 1 the final database has
  276 V6 vias a supply between the top's M7 straps and the slice's M6 pins, and 23 (VDD) and 46
  (VSS) M5-M6 vias. The cause of the rise is not found yet.
- Setup: the paths of mxq-final-4 (store merge chain, scoreboard, clock gate enable, L2 credit
  input), with the same figure.

Own checks on the same pair:

- ``check-floorplan-final`` (7 rules), ``check-vt`` (SLVT 8.7%) and ``check-xprop`` pass.
- ``check-clock-tree`` passes: flat insertion 593.6 ps at SS and 391.2 ps at FF over 31,956
  sinks, skew 42.0 ps at SS and 32.7 ps at FF (at most 595 ps and 100 ps). The latest sink is a
  bank macro's clock pin in slice 2.
- ``check-flat-timing`` fails on func setup at SS alone: -53.17 ps (TNS -439.28 ps); func hold
  +24.64 ps at SS and +7.48 ps at FF, shift setup +48.63 ps at SS, shift hold +23.93 ps at SS and
  +7.49 ps at FF.
- ``check-scan`` passes: the top's 21 chains and the slice's four shift through.

Next. The ECO rounds must hand the router the trunk's true shapes. A try in the second round
(not committed) made each trunk net a special net during the route, with its decoded shapes
(segments at the rule's or the tapered width, vias, patches) as special wires and its rule taken
off: the router stopped in its first pass with DRT-0053 (``updateGCWorker cannot find frNet in
DRWorker``), which a reading session on the first round's database repeated with the rule off as
well. The router's checker patches nets whose shapes miss a rule, and a special net has no
routing object to take the patch. Other ways: obstructions of the trunk's shapes with the trunk
nets out of the router's sight, or the second round routing the trunk itself under its rule
(mxq-final-2, slower trunk).
