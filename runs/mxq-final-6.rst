mxq, sixth final: a third ECO round by threshold voltage, and the grid for the slices' power
============================================================================================

On the second ECO round of ``mxq-final-5`` (its routed database, kept as ``5_6_eco2.odb``), with
the flow of commit bdffbd2, 8 threads (``make final-top picture-top``).

Causes
------

Setup. Each ECO round of the top repairs on estimated wires and then routes every signal net
again in detail (design review K19). In mxq-final-5 the second round reached +20.7 ps on its
estimate, and its route gave -61.6 ps at SS. The worst paths were a dispatch head register to a
clock gate copy's enable, the scoreboard's ``base_pass_q`` and the store merge chain, each with
long wires driven by RVT repeaters.

IR drop. The drop rose from 1.47% (mxq-signoff-2) to 5.37% on VDD (mxq-signoff-3) with the same
grid. A run of the sign-off's solver script on the final database of mxq-signoff-4, with the four
slices' power set to zero, read 1.47% again: the rise is the slices' own power (35.0 mW each, from
their sign-off report), which sign-off now counts at the top, and the top's M8 and M9 grid (one
strap of each net every 21.6 um) was sized without it. The solver also puts each slice's current in
at the nodes on its centre line (75% of slice 0's 50 mA through the 23 V6 arrays at x = 67.6 um),
which makes the figure at the slices' nodes pessimistic (design review K18).

Trials of the solver on the mxq-final-5 database, VDD, with straps added by script:

===================================================  =========
grid and bump model                                  VDD drop
===================================================  =========
as built, bumps as 1.6 um points (mxq-signoff-4)     5.37%
as built, bumps as 16 um pads                        3.88%
three times the M8 and M9 straps, points             3.15%
three times, pads                                    2.03%
four times, points                                   2.53%
four times, pads                                     1.87%
===================================================  =========

The third round
---------------

``flow/mxq/eco3.tcl`` reads the second round's wires, extracted in a session of their own, and
changes no signal wire:

- setup to +20 ps by threshold voltage alone (``flow/common/vt_setup.tcl``): in each pass every
  LVT or RVT logic cell after the launch on a path under the margin takes its SLVT twin, unless its
  output has under 15 ps of hold slack. 32 passes swapped 576 cells (one kept back by hold), and
  setup went from -61.6 ps to +4.8 ps at SS on the round's extraction, hold staying at +8.2 ps;
- the VDD cut stack (M2 to M5) at (286.692, 141.480) um goes, where an M4 piece of ``_12310_``
  stood 12 nm from its enclosure's corner (the routing and DRC spot of mxq-signoff-4);
- three more strap pairs of each net in every 21.6 um on M8 and M9 (``flow/mxq/grid_straps.tcl``):
  24 M8 and 74 (VDD) or 75 (VSS) M9 straps, 1,217 and 1,218 V7 arrays, 3,042 and 3,075 V8 arrays.

Two versions before it did not finish. The first also buffered the 44 nets over 296 ps (store
merge chain nets and long repeater nets in the band above the slices) and routed them and
``_12310_`` again among the kept wires; its route stopped with DRT-1231 at the scan enable of
``u_dispatch.g_store_queue[2].g_entry[1].entry_q[4]``, a pin on no changed net. The second took
the wires of the 56 nets around that cell off and routed again: the router ended its passes with
1,692 markers (959 shorts, 432 end-of-line keep-outs), on every rerouted net, ``_12310_``
included (19), and then the strap script stopped on a method name. The slew misses therefore
stay open.

Final stage
-----------

The final report (``final_summary.txt``)::

    setup WNS 1.6 ps  TNS 0.0 ps  (slow corner)
    hold WNS 7.8 ps  TNS 0.0 ps  (fast corner, propagated clocks)
    limit violations: slew 8, capacitance 0
    clock insertion at SS, late: min 342.4  max 584.9  mean 562.8 ps  skew 242.5 ps  (10241 sinks)
    cells 72667  cell area 10618.1 um2  utilization 69.9%
    Vt mix: LVT 24153  RVT 41612  SLVT 6902 (9.5% SLVT)

The flow's own drop analysis at SS, which feeds every top strap and counts no slice power, read
4.81% against 11.94% in mxq-final-5.

=============================  ===============  ===============
figure (final report)          mxq-final-5      mxq-final-6
=============================  ===============  ===============
setup WNS at SS                -61.6 ps         +1.6 ps
setup TNS at SS                -512.7 ps        0.0
hold WNS at FF                 +8.2 ps          +7.8 ps
slew misses at SS              9                8
SLVT share                     8.7%             9.5%
latest clock sink at SS        582.2 ps         584.9 ps
=============================  ===============  ===============

Reading. Setup was lost to the detailed route, not to logic depth: the same paths close by
threshold voltage once the repairs see the routed wires. The extraction of the final stage gives
3.2 ps less than the round's own, from the SLVT cells' pins and the new M8 straps over the M7
wires; the clock's latest sink is 2.7 ps later for the same reason. The eight slew misses are five
repeater nets of 187 to 268 um of wire over a span of about 100 um (for ``net27787`` 85 um on M2
and M3), detoured through the band above the slices, and three store merge chain nets of 135 um
driven by an ``AO21x2``. They need a route of those nets that the kept wires leave no room for. The
sign-off run on this database is mxq-signoff-5.
