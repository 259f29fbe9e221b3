mxq, seventh clock tree
=======================

``mxq-cts-6`` again on ``mxq-place-10``, with hold repaired after setup on its own and stopped at
11% of the instances in buffers. The tree, the balancing (189 delay buffers, group means 531.3 to
565.7 ps) and the setup repair (WNS +20.3 ps on the estimate) repeated ``mxq-cts-6`` exactly.
Hold repair started from 8,453 endpoints (WNS -53.9 ps, TNS -45.1 ns at FF with the 10 ps
margin) and stopped at its limit::

    final | 0 | 6585 | 0 | +0.7% | -39.609 | -7365.530 | u_dispatch.g_head[3].scalar_head_q[64]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6585 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    [WARNING FLW-0978] hold repair stopped: RSZ-0060

Report lines (``reports/asap7/mxq/base/cts_summary.txt``, placement estimate)::

    setup WNS 12.2 ps  TNS 0.0 ps  (slow corner)
    hold WNS -39.7 ps  TNS -6661.0 ps  (fast corner, propagated clocks)
    limit violations: slew 74, capacitance 0
    clock insertion at SS, late: min 352.0  max 582.6  mean 546.6 ps  skew 230.5 ps  (10241 sinks)
    macro clock pins at SS, late: 391.4, 426.0, 430.5, 352.0, 355.1, 352.2, 365.5 ps
    cells 62372  cell area 8694.9 um2  macro area 62942.5 um2  core 105559.2 um2  utilization 67.9% (cells and macros over the core)
    placement check: clean

The report's insertion and skew count each slice at its clock pin (352.0 to 365.5 ps), not at
its registers. With the slice's own 166 to 223 ps from its Liberty view, its registers see the
clock at about 518 to 589 ps, and the top's latest register at 582.6 ps, so the latest register
of either level is under the plan's 595 ps on this estimate, by 6 ps. The earliest top register
and the flat skew were not computed.

The worst hold paths are scan shift paths between registers of different clock gates in
dispatch. The worst, ``head_q[141]`` to ``scalar_head_q[64]`` of head 3, has 87 ps between the
two clocks at FF (294.4 against 381.2 ps) and received one hold buffer. Why the repair stopped
adding to it was not found.

======================  ==============  ==============
                        mxq-cts-4       mxq-cts-7
======================  ==============  ==============
placement               mxq-place-9     mxq-place-10
clk pin                 west edge       north, middle
group means at SS       686 to 725 ps   531 to 566 ps
setup WNS               -81.0 ps        +12.2 ps
hold WNS (FF)           -31.0 ps        -39.7 ps
hold buffers            10,909          6,585 + 2,836
stage                   failed          written
======================  ==============  ==============

The hold figures of ``mxq-cts-4`` are from its repair log, with the 10 ps margin. The 2,836
buffers of ``mxq-cts-7`` are the four behind each of 709 input port buffers.

``runs/mxq.png`` is this run's ``cts.png`` (``flow/common/layout_image.py``).

The stage ran on 4 threads (``THREADS=4``), though the top was to use 8 from the tree on.
