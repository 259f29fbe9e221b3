mxq, eleventh placement
=======================

The top rebuilt from its RTL on a new machine, on the views of the rebuilt slice
(``mxq_slice-final-3``), at 8 threads, with two floorplan changes:

* Each lane's valid, slot and ready ports stand in a channel beside their slice instead of under
  it (``mxq-route-2``), on M5 from x = 129.6 to 139.2 um (lanes 0 and 1) and 400.6 to 410.9 um
  (lanes 2 and 3).
* The lane ports that abut slice pins take the slice pin's own box, so they stand on the die edge.

The V6 arrays of the grid take a pitch of 0.34 x 0.08 um. Synthesis gave 44,556 cells. Global
placement ended with an overflow of 0.195 and detailed placement passed its check.

Report lines (``reports/asap7/mxq/base/place_summary.txt``)::

    setup WNS -62.3 ps  TNS -565.5 ps  (slow corner)
    hold WNS -15.9 ps  TNS -7684.7 ps  (fast corner, ideal clocks)
    limit violations: slew 8, capacitance 0
    cells 50504  cell area 7590.8 um2  macro area 62942.5 um2  core 105559.2 um2  utilization 66.8% (cells and macros over the core)
    Vt mix: LVT 16552  RVT 28614  SLVT 5338 (10.6% SLVT)
    placement check: clean

The figures are within a few ps of ``mxq-place-10``, whose worst paths (``l2_rsp_id`` into the
sequencer) the repair after the tree meets. A first placement of the same netlist at 4 threads,
on views written from the slice's clock-tree database, read -50.2 ps; it was stopped in its tree
once the routed slice's views were ready, so that the top is built on the views that sign-off
reads.
