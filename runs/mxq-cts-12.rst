mxq, twelfth clock tree: on the placement with each merge bit over its pin
=========================================================================

``make final-top`` (8 threads) on the commit that adds ``runs/mxq-route-11.rst``, after the slice
was rebuilt from an empty build folder (``mxq_slice-final-5``) and its views written. Placement
(``mxq-place-15``, not recorded separately) read setup -63.3 ps (TNS -485.5 ps) and hold -13.2 ps
with ideal clocks, 51,636 cells, 7,714.6 um\ :sup:`2`, 99 slew misses, against -62.3 ps in
``mxq-place-14``; the store merges lie over their slices' read data pins.

The tree stage, as in ``mxq-cts-11``: the clock gates split by place into 532 clock groups, which
the balance took from 354.0 to 592.9 ps (238.9 ps of skew) to 558.8 to 610.0 ps (51.2 ps) at SS on
the placement estimate, and 374.9 to 409.2 ps (34.3 ps) at FF, with 909 delay buffers. 709 inputs
that meet registers straight from their port buffer took four hold buffers each. Setup repair started
at -324.6 ps on the enable pins of the gate copies and ended at +20.3 ps after 1,972 s (388 cells
resized, 119 buffers). Hold repair found 7,245 endpoints and stopped at its buffer limit with 6,931
buffers, at -15.8 ps on a scan input (``u_execute.err_unexpected``), which the global route stage's
chains take.

Report lines (``cts_summary.txt``)::

    setup WNS 21.4 ps  TNS 0.0 ps  (slow corner)
    hold WNS -16.1 ps  TNS -1602.3 ps  (fast corner, propagated clocks)
    limit violations: slew 997, capacitance 5
    clock insertion at SS, late: min 383.2  max 601.4  mean 587.2 ps  skew 218.2 ps  (10241 sinks)
    cells 65892  cell area 9226.9 um2  utilization 68.6% (cells and macros over the core)
    Vt mix: LVT 24050  RVT 35647  SLVT 6195 (9.4% SLVT)

As in ``mxq-cts-11``, the summary's minimum is at the queue macros' read clock pins as the timer
lists them; the balance reads them through their gates. The slew misses are on the enable nets of
the gate copies, which the global route stage's repair buffers.
