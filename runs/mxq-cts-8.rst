mxq, eighth clock tree
======================

The tree of ``mxq-cts-7`` on ``mxq-place-11``, on 8 threads. The trunk, the balancing and the
repair repeated that run's course: 165 delay buffers brought the 101 clock groups from 287.6 to
560.3 ps apart to 532.4 to 563.5 ps (slices at their registers, through the view's insertion of
170 to 219 ps), 709 inputs that meet registers straight from their port buffer got four hold
buffers each, and hold repair stopped at its limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6581 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    [WARNING FLW-0978] hold repair stopped: RSZ-0060

Report lines (``reports/asap7/mxq/base/cts_summary.txt``, placement estimate)::

    setup WNS 11.3 ps  TNS 0.0 ps  (slow corner)
    hold WNS -42.3 ps  TNS -6281.0 ps  (fast corner, propagated clocks)
    limit violations: slew 59, capacitance 0
    clock insertion at SS, late: min 349.3  max 577.6  mean 546.6 ps  skew 228.3 ps  (10241 sinks)
    macro clock pins at SS, late: 390.0, 423.9, 428.9, 350.9, 349.3, 352.2, 365.3 ps
    cells 62331  cell area 8698.3 um2  macro area 62942.5 um2  core 105559.2 um2  utilization 67.9% (cells and macros over the core)
    Vt mix: LVT 21187  RVT 35259  SLVT 5885 (9.4% SLVT)
    placement check: clean

As in ``mxq-cts-7``, the report's insertion counts each slice at its clock pin. The latest
register of either level is a top register at 577.6 ps on this estimate, against the 595 ps
limit, and the slices' registers are at 537 to 553 ps. The hold misses left are scan shift
paths, which the route stage buffers.
