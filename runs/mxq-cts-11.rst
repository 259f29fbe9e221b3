mxq, eleventh clock tree: clock gates split by place
====================================================

The tree of ``flow/mxq/cts.tcl`` from the west edge, in the flow's own stage (``make route-top``,
8 threads), on the placement of ``mxq-place-14``. Figures are the stage's, on the placement
estimate, which prices the trunk on M5's resistance rather than on its own 0.160 um wire, so its
insertion reads higher than on the global routes (``mxq-cts-10``: about 190 ps from the port to the
first delay buffer on the global routes).

First attempt, stopped after the balance. The latest gated registers were clocked at 675.7 ps at
SS, 180 ps after the register taps (471.8 to 495.9 ps), and balancing every group to them gave::

    placement estimate, after: 107 clock groups, sinks from 628.6 to 684.2 ps, skew 55.6 ps

The late groups were the queue entries' gates of the dispatcher. After placement 70 of the 99
clock gates had registers more than 100 um apart (up to 248 um for ``u_execute.u_offer_gate``,
220 um for each ``g_exec_queue`` entry), since an entry's registers lie along the datapath that
reads them, and the tree below each gate starts from one ``ICGx2``. The stage was stopped there.

Second attempt. Each gate's registers are sorted into squares of 45 um, and every square but the
largest gets a copy of the gate (same enable, test enable and clock) at the middle of its
registers (``FLW-0965``: 91 gates split into 427 further copies). With ``ICGx4`` for every gate
instead, a run of the stage that stopped after the balance gave the same figures (594.1 against
594.4 ps for the latest group), so the gates keep the RTL's ``ICGx2``.

=====================================  ================  ================
SS, placement estimate                 first attempt     second attempt
=====================================  ================  ================
clock groups                           107               531
latest group before the balance        675.7 ps          594.4 ps
sinks after the balance                628.6 to 684.2    558.5 to 610.8
skew after the balance                 55.6 ps           52.3 ps
delay buffers ahead of the groups      300               1,104
=====================================  ================  ================

At FF the groups span 374.7 to 409.3 ps (34.6 ps). After the balance the stage repairs setup (127
buffers, 443 cells resized, WNS +19.0 ps) and hold within 11% of the instances: 7,159 hold
misses (WNS -41.5 ps, TNS -21.7 ns with the 10 ps margin) fell to 260 with 6,909 buffers, where it
stopped at the buffer limit. The 260 left are 134 write data pins of the queue macros, which ask
50 ps of hold, and 125 scan inputs, which the global route stage's scan chains take (273 buffers,
none left below 0 ps). On a write data pin the repair stalled at -17.3 ps for over 2,000 passes.

Report lines (``cts_summary.txt``)::

    setup WNS 19.0 ps  TNS 0.0 ps  (slow corner)
    hold WNS -18.4 ps  TNS -1411.4 ps  (fast corner, propagated clocks)
    limit violations: slew 914, capacitance 4
    clock insertion at SS, late: min 382.8  max 602.1  mean 587.0 ps  skew 219.3 ps  (10185 sinks)
    cells 65663  cell area 9166.0 um2  utilization 68.5% (cells and macros over the core)
    Vt mix: LVT 24002  RVT 35416  SLVT 6245 (9.5% SLVT)

The summary's minimum of 382.8 ps is at the queue macros' read clock pins, which the stage report
takes from the timer's list; the balance reads them through the gates that clock them. The 914 slew
misses are not read yet. The global route stage follows.
