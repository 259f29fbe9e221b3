mxq, fourteenth route: the route stage with the slice side strips blocked and the trim mended
============================================================================================

The top built from an empty build folder on a new machine (``make picture-top`` on commit
f74f2c5, 8 threads), on the slice rebuilt there with the same figures (runs/mxq_slice-final-5.rst).
Synthesis, floorplan, placement and the tree stage took the same inputs as before, and the tree
stage's report equals that of ``mxq-cts-12`` to the last digit (setup +21.4 ps, hold -16.1 ps, 997
slew misses, 9,226.9 um\ :sup:`2`). Changes against ``mxq-route-12`` and ``mxq-route-13``:

- Before global routing, every layer that the slice's abstract obstructs (M1 to M6, each from
  1.08 to 123.66 um of the slice's 124.74 um) is blocked in the two 1.08 um strips at each slice's
  sides: 48 blockages (design review K16).
- Before detailed routing, the trim of the M5 straps at the slices' north edges keeps the rails'
  M1-M2 via arrays and takes the cut stacks' M3 and M4 pieces with their vias (design review
  K15): 128 straps trimmed, 768 vias and 256 pieces removed, against 772 vias and 256 loose
  pieces left before.

Global route. 0 overflow on every layer after the extra rounds, in 9.4 minutes (13.5 before),
1,339,988 um. The stage's own repairs on the global routes took 21.6 minutes. Its report
(``grt_summary.txt``)::

    setup WNS 20.2 ps  TNS 0.0 ps  (slow corner, global routes)
    hold WNS 0.0 ps  (fast corner)
    limit violations: slew 170, capacitance 0
    detailed routing: go (floors -10 ps setup, -15 ps hold)

Detailed route. 46.0 minutes on 8 threads, 15.3 GB at its peak. Markers after each pass: 23,508,
4,580, 3,426, 82, 20, 15, 14, 14, then 0. 1,184,204 um of wire with 972,328 vias, nothing on M8
or M9 (M2 196,967 um, M3 248,616, M4 301,532, M5 123,235, M6 222,883, M7 90,968).

The route stage's report on the extracted wires (``route_summary.txt``)::

    setup WNS -62.5 ps  TNS -3518.8 ps  (slow corner)
    hold WNS -6.9 ps  TNS -148.0 ps  (fast corner, propagated clocks)
    limit violations: slew 820, capacitance 1
    clock insertion at SS, late: min 344.9  max 587.3  mean 567.9 ps  (10241 sinks)
    cells 67355  cell area 9500.6 um2
    Vt mix: LVT 24160  RVT 36971  SLVT 6224 (9.2% SLVT)
    detailed route: 0 violations in 5_route_drc.rpt

Reading. The blockages cost the global route nothing (0 overflow, faster) and moved slack little
against ``mxq-route-13`` (setup -62.5 against -68.8 ps, hold -6.9 against -14.0 ps, 820 against
837 slew misses). As before, the route loses about 80 ps of setup against the global routes; the
ECO stage repairs on these wires.
