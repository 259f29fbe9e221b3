mxq, thirteenth placement: the lane strip
=========================================

The top from synthesis on the new floorplan and RTL, with the slice of ``mxq_slice-final-5``
(``make place-top``, 8 threads):

* the slices stand at y 3.51 um over 11 rows of the top and a row of halo, 135.0 um apart from
  x 5.184 um; the macro placer put slices 1 and 3 at 140.256 and 410.256 um, so the channels are
  10.33, 10.19 and 10.33 um;
* the core starts a row above the die's edge, and every strip rail has its via stacks (100 or 101
  each on the rails under the slices);
* each of the 1,048 lane ports stands on the die's edge under its slice pin, and ``buffer_ports``
  gave it a buffer in the strip (``1048 lane ports placed under their slice pins``);
* ``clk`` enters on the west edge at y 130.26 um, on M6.

Report lines (``place_summary.txt``)::

    setup WNS -75.5 ps  TNS -593.0 ps  (slow corner)
    hold WNS -14.0 ps  TNS -2593.0 ps  (fast corner, ideal clocks)
    limit violations: slew 163, capacitance 0
    cells 51185  cell area 7630.3 um2  macro area 62942.5 um2  core 105267.6 um2

=========================  ================  ================
figure (placement)         mxq-place-12      mxq-place-13
=========================  ================  ================
setup WNS                  -62.3 ps          -75.5 ps
setup TNS                  -565.5 ps         -593.0 ps
hold WNS (ideal clocks)    -15.9 ps          -14.0 ps
slew misses                44                163
cells                      50,558            51,185
=========================  ================  ================

The worst setup paths run from ``l2_rsp_id[0]`` into the sequencer's stage and bank operations, as
in ``mxq-place-12``; the sequencer now also counts a store's waits for credits and tags, which sits
on that path. The earlier floorplan met these after the tree's repair. Not read yet: where the 163
slew misses stand, and whether the strip's port buffers or the new pins of the slice cause them.
The tree from the west edge, routing and the ECO follow.
