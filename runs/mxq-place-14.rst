mxq, fourteenth placement: ``clk`` on M4 above the slices
=========================================================

The top placed again (``make place-top``, 8 threads) after ``clk`` moved to M4 at x = 0, on the
track nearest to 1 um above the slices' north edge (y = 128.988 um), with the slice of
``mxq_slice-final-5``. Floorplan, lane strip and lane ports are those of ``mxq-place-13``.

Report lines (``place_summary.txt``)::

    setup WNS -62.3 ps  TNS -479.5 ps  (slow corner)
    hold WNS -13.2 ps  TNS -2470.8 ps  (fast corner, ideal clocks)
    limit violations: slew 97, capacitance 0
    cells 51223  cell area 7631.8 um2  macro area 62942.5 um2  core 105267.6 um2  utilization 67.0% (cells and macros over the core)
    Vt mix: LVT 17221  RVT 28421  SLVT 5581 (10.9% SLVT)
    banned by the kit update: 765 instances

=========================  ================  ================
figure (placement)         mxq-place-13      mxq-place-14
=========================  ================  ================
setup WNS                  -75.5 ps          -62.3 ps
setup TNS                  -593.0 ps         -479.5 ps
hold WNS (ideal clocks)    -14.0 ps          -13.2 ps
slew misses                163               97
cells                      51,185            51,223
=========================  ================  ================

The tree of ``mxq-cts-11`` starts from this database.
