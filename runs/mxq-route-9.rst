mxq, ninth route: global routes of the tree of mxq-cts-11
=========================================================

Global routing of the top after ``mxq-cts-11`` (``make route-top``, 8 threads). None of the three
attempts reached the end of the global route stage; each was stopped while the router was still
iterating to remove overflow, read from its congestion reports (``congestion-5.rpt``,
``congestion-10.rpt``, ``congestion-15.rpt``).

First attempt. The net from each slice tap to its slice's ``clk`` pin is a clock net that clocks no
register of the top, so the router held it to the clock layers, M6 and M7. The pin stands on M3 at
the slice's north edge, under the slice's own M4 to M6, and the gcell at slice 0's pin had no
capacity for it (usage 300, overflow 300). The trunk's nets, with their 0.160 um rule on M6 and M7,
left 5 gcells at usage 300 on ``clock_trunk_middle_1_out`` after 5 rounds and on
``clock_trunk_middle_2_out`` after 10. The router gives that usage to a gcell where no single
layer has the three tracks that the rule needs, and the trunk wandered north over the logic from
its row at y = 140.25 um. After 10 rounds: 163 gcells over capacity, 1,384 of the 1,484 total
overflow on the trunk.

Second attempt. The slice tap nets route as signals (``grt_pre.tcl``), 11 um each: no overflow at
the slice pins. The trunk as before.

Third attempt. The trunk's rule is also taken off for global routing (``grt_pre.tcl``) and put back
before detailed routing (``droute_edge.tcl``). No gcell at usage 300. The overflow left:

=============  ===============  ===============
round          gcells over      total overflow
=============  ===============  ===============
5              154              348
10             57               108
15             58               86
=============  ===============  ===============

Nearly all of it lay at the west end of slice 3's merge band and the channel beside it (x 400 to
425 um, y 126 to 138 um), on ``store_west``, ``store_east`` and ``store_beat`` nets and the merge's
own. Cell area over 5 x 2.7 um bins of the tree's database there::

    y (um)   x 380 ... 455, every 5 um (% of the bin covered by cells)
    136.3      0   0   1   0   0   0   4  26  25  21   8  13   0   0   0   0
    133.7      1   1   1   2   4   7 115 106  65  50  56  40   1   0   0   0
    130.9      0   0   0   0   1   0  88  83  32  19  13  10   1   4   2   3
    128.2      0   0   0   1   8   6  96  63  20  21  23  14   8   8   7   5

The placer left merge 3's cells over its band's first 28 um, while the band runs 125 um over the
slice (merge 0's cells spread over 98 um, merge 1's 30 um, merge 2's 24 um). The global route was
stopped after 16 rounds, since the overflow fell by 4 a round. ``regions.tcl`` now stretches each
merge's cells over its whole band, in the placer's order, and the top is placed again.
