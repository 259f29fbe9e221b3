mxq, eighth final: third ECO round with the slice's slew tables and a route of its repairs
==========================================================================================

The third ECO round and the final stage of the top of commit 629f9cd (``make picture-top``, 8
threads), on the second round's routed database of ``mxq-final-7`` (the first and second rounds
and every stage before them kept their stamps: the slice's scalar views, which they read, came out
byte for byte as before). The round read the slice through the views of ``tables-slice`` (commit
330141b), whose input constraints are tables of the arriving slew (design review K20).

The slice's views with slew tables
----------------------------------

``make tables-slice`` on the routed slice of ``mxq_slice-final`` (the sign-off's GDS): 2,720
constraints a corner (680 data inputs, setup and hold, rising and falling) at 2, 40, 80, 160, 240,
320 and 480 ps, each from the slice session's own checks, in about 2 minutes a corner on 8
threads.

Before the tables, a session of the slice with the flow's SDC less its driving cells, at SS,
launched ``acc_wdata[116]`` at the clock's edge with 127 ps of slew: ``report_checks`` gave 194.9
ps of data to ``beat_q[116]`` (late derate) against 175.7 ps of clock (early derate) and an 18.8 ps
library setup time, so a setup constraint of 38.1 ps. The scalar view's constraint at no slew was
-21.7 ps (rising) and -16.1 ps (falling), and a model written at 127 ps by ``write_timing_model``
gave 19.5 ps falling, whatever derates the session set: the model prices every path at no derate.

An OpenROAD session of the routed top of ``mxq-final-7`` with the sign-off's SS parasitics
(``build/signoff/mxq/parasitics/SS.spef`` of ``mxq-signoff-6``) and the tabled slow view read::

    u_slice3/acc_wdata[116] (mxq_slice)  1347.06 1372.47  -25.42 (VIOLATED)
    u_slice3/rst_n (mxq_slice)           1135.69 1157.39  -21.70 (VIOLATED)

against -21.26 ps in flat timing (``make check-flat-timing`` on that layout) at the first, where
``mxq-signoff-6`` read +30.9 ps through the scalar view.

ECO stage, third round
----------------------

First session (``eco3_extract.tcl``): the second round's route extracted, 4 minutes.

Second session (``eco3_repair.tcl``, ``5_6_eco3_repair.log``)::

    extracted: setup -66.9 ps (-783.7 ps in all), hold 6.9 ps, 23 slew misses
    threshold voltage, pass 1 (236 cells to SLVT): setup 4.3 ps (0.0 ps in all), hold 6.9 ps, 23 slew misses
    threshold voltage, pass 2 (29 cells to SLVT): setup 7.9 ps (0.0 ps in all), hold 6.9 ps, 23 slew misses
    threshold voltage, pass 3 (2 cells to SLVT): setup 22.0 ps (0.0 ps in all), hold 6.9 ps, 23 slew misses
    267 cells to SLVT for setup, 0 choices kept back by hold
    2611 cells on held nets held for the repairs
    1504 other nets on held cells held for the repairs
    slew repair: setup 22.0 ps (0.0 ps in all), hold 6.9 ps, 12 slew misses
    net23203: 1 pins over 280 ps on a held or clock net
    slew buffers (34): setup 22.0 ps (0.0 ps in all), hold 6.9 ps, 0 slew misses
    setup repair: setup 22.0 ps (0.0 ps in all), hold 6.9 ps, 0 slew misses
    hold repair: setup 22.0 ps (0.0 ps in all), hold 10.0 ps, 0 slew misses
    345 cells added, resized or moved
    590 nets lose their wires and are routed again

The 23 misses on the extracted wires are the 16 of ``mxq-signoff-6`` and seven slice inputs that
the tabled views' 320 ps limit now counts. The resizer inserted 230 buffers on 164 nets over 280
ps by its estimate, and 34 nets still over 280 ps on their extracted wires took a buffer halfway
(the worst, ``net27369`` into ``u_slice2/acc_wdata[268]``, at 491.6 ps). Net ``net23203``, the
enable of three clock gate copies, stands between 280 and 320 ps and is held with its cells. The
global route of the changed nets ended with no overflow; legalization moved one cell 72.8 um.

Third session (``eco3_route.tcl``): every signal net that the top does not hold lost its wires and
was routed in detail along its guide, the clock trunk held out as obstructions: 35.6 minutes on 8
threads (14.3 GB at its peak), 0 markers (``5_6_eco3_drc.rpt``), 2,093 held nets as frozen.

Fourth and fifth sessions (extraction, ``eco3.tcl``, ``5_6_eco3.log``)::

    extracted: setup 8.4 ps (0.0 ps in all), hold 8.6 ps, 0 slew misses
    threshold voltage, pass 1 (52 cells to SLVT): setup 19.4 ps (0.0 ps in all), hold 8.6 ps, 0 slew misses
    threshold voltage, pass 2 (2 cells to SLVT): setup 19.6 ps (0.0 ps in all), hold 8.6 ps, 0 slew misses
    threshold voltage, pass 3 (2 cells to SLVT): setup 20.9 ps (0.0 ps in all), hold 8.6 ps, 0 slew misses
    56 cells to SLVT for setup, 0 choices kept back by hold
    0 cells to a slower threshold voltage for hold

The route of every signal net gave back 13.6 ps of setup this time (22.0 to 8.4 ps), against 82
ps in the second round.

Final stage
-----------

The final report (``final_summary.txt``), with the slice's tabled views::

    setup WNS 6.5 ps  TNS 0.0 ps  (slow corner)
    hold WNS 8.4 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 0, capacitance 0
    clock insertion at SS, late: min 330.4  max 565.3  mean 547.0 ps  skew 234.9 ps  (10245 sinks)
    cells 73497  cell area 10765.4 um2  macro area 62942.5 um2  core 105267.6 um2  utilization 70.0% (cells and macros over the core)
    Vt mix: LVT 24430  RVT 42576  SLVT 6491 (8.8% SLVT)
    banned by the kit update: 609 instances
    placement check: clean
    detailed route: 0 violations in 5_6_eco3_drc.rpt

=========================  ================  ================
figure (final report)      mxq-final-7       mxq-final-8
=========================  ================  ================
setup WNS at SS            +8.7 ps           +6.5 ps
hold WNS at FF             +6.9 ps           +8.4 ps
slew misses at SS          16                0
cell area                  10,679.6 um2      10,765.4 um2
SLVT share                 8.8%              8.8%
=========================  ================  ================

The final report reads its SDC before its wires, so its setup on port paths can differ from the
sign-off's by the reference register's arrival (the round's own reading, in the sign-off's order,
was +20.9 ps).
