mxq, sixteenth placement: the register handshake mended
=======================================================

The top placed from an empty build folder (``make final-top``, 8 threads) on the RTL of commit
54621ea, whose register handshake no longer rewinds its toggles on a reset and whose AHB slave
leaves any power-up state on the second edge of ``hresetn``. Floorplan, pins, lane strip and
scripts are those of the flow of ``mxq-final-6`` (placement ``mxq-place-15``). The slice was rebuilt first in the same build folder and gave
the figures of ``mxq_slice-final-5`` again (setup +95.9 ps at SS, hold +13.5 ps at FF, 48,628 cells).

Report lines (``place_summary.txt``)::

    setup WNS -53.1 ps  TNS -477.3 ps  (slow corner)
    hold WNS -13.8 ps  TNS -2508.9 ps  (fast corner, ideal clocks)
    limit violations: slew 97, capacitance 0
    cells 51661  cell area 7705.4 um2  macro area 62942.5 um2  core 105267.6 um2  utilization 67.1% (cells and macros over the core)
    Vt mix: LVT 17437  RVT 28702  SLVT 5522 (10.7% SLVT)
    banned by the kit update: 587 instances

The stitching reports 2,558 flops in chains 16 to 18, 2,556 in chain 19 and 98 in the hclk
chain 20 (2,557 and 80 before). The hclk side gained the hold and ready pipelines and the held
address phase, the clk side two cycles of settling.

=========================  ================  ================
figure (placement)         mxq-place-15      mxq-place-16
=========================  ================  ================
setup WNS                  -63.3 ps          -53.1 ps
setup TNS                  -485.5 ps         -477.3 ps
hold WNS (ideal clocks)    -13.2 ps          -13.8 ps
slew misses                99                97
cells                      51,636            51,661
=========================  ================  ================

On this database, with the sign-off configuration's database pointed at it, ``signoff run
signoff/mxq.toml --only crossings,rtl,structure`` passed its crossing (7 of 7), RTL-equivalence
(6 of 6) and structure (7 of 7) checks. The tree, route and ECO rounds follow in the same run.
