mxq, seventh final: ECO rounds on the mended RTL's route
========================================================

The ECO rounds of the run of ``mxq-place-16`` and ``mxq-route-15`` (``make final-top``, 8 threads),
with the ECO scripts of the flow of ``mxq-final-6``, except that the third round no longer removes
the VDD cut stack that belonged to that layout.

ECO stage, first round (``eco.tcl``)
------------------------------------

The stage's report on the extracted wires (``eco_summary.txt``)::

    setup WNS -31.2 ps  TNS -377.5 ps  (slow corner)
    hold WNS -5.5 ps  TNS -7.5 ps  (fast corner, propagated clocks)
    limit violations: slew 184, capacitance 0
    clock insertion at SS, late: min 336.2  max 567.6  mean 550.8 ps  skew 231.4 ps  (10245 sinks)
    cells 70761  cell area 10408.1 um2
    detailed route: 16 violations in 5_4_eco_drc.rpt

Of the 16 markers, 14 are spacing and 2 shorts. Ten lie between a clock trunk net and a rail and
four between a trunk net and another net, in the router's own view, written before the trunk is
put back as the route stage made it. Two lie between VSS and a signal net. The first round of
``mxq-final-4`` ended with 11 markers of the first kind.

=========================  ================  ================
figure (first round)       mxq-final-4       mxq-final-7
=========================  ================  ================
setup WNS                  -58.0 ps          -31.2 ps
setup TNS                  -613.9 ps         -377.5 ps
hold WNS                   +2.8 ps           -5.5 ps
slew misses                211               184
router markers             11                16
=========================  ================  ================

The second and third rounds and the final stage were still running when this record was written
and are not in it.
