mxq, eleventh route: each merge bit over its slice pin
=====================================================

Trials on a placement of the top only, to judge a placement change at global route before the
tree stage. Both were placed by the top's own flow (synthesis, floorplan, placement, 4 threads)
against timing and layout views written from the placed slice of this commit (the target that CI
uses for its early views); those views have the same outline, pins and obstructed layers (M1 to M6)
as the routed slice's. Each placement was then routed globally with the top's layer settings
(flow/mxq/fastroute.tcl) for up to 15 rounds, with the clock nets as placement leaves them (no tree,
no hold or repair buffers).

Placement. With the bands as before (each merge clamped into the 8.1 um band above its slice), the
placer left merge 3 over x 400 to 440 um, its slice's west end and the channel to slice 2, while
slice 3's read data pins, which carry the store beat, stand at x 435 to 509 um. Merge 2 sat at the
other side of that channel, and merge 0 at the west end of slice 0.

Change. Each merge is a slice of bits: bit j of the store beat (``store_beat``), of both chains
(``store_west``, ``store_east``) and of the L2 write data band comes in or goes out over the read
data pin ``acc_rdata[j]``. ``regions.tcl`` now moves each merge cell on such a net to the mean x of
the pins of its bits, and each other cell to the mean of its neighbours on nets of up to 16 pins
(four passes), before detailed placement legalizes the band. Of merge 3's 1,005 cells, 732 are on
such nets and 988 moved. Merge 3 then lies over x 440 to 520 um.

==========================  ================  =================  ===============  ============
placement                   HPWL (um)         rounds             overflow         wirelength
==========================  ================  =================  ===============  ============
bands clamped               838,848           15, not cleared    115 (68 gcells)  1,242,120 um
each bit over its pin       863,890           6, cleared         0                1,199,547 um
==========================  ================  =================  ===============  ============

In the clamped placement all 68 gcells over capacity lay between x 410 and 425 um and y 126 and
135 um, in merge 3's band at the slice's corner, with horizontal capacities of 19 to 24 and the
store beat, the chains and merge 3's own nets in them. The placement with each bit over its pin
was free of overflow on every layer after the sixth round, with 3.4% less global wire, although
its half-perimeter wirelength is 3.0% longer (the chains between merges now run the full 135 um
between their bits' pins). The change goes into the flow; the tree stage's clock and hold buffers
are not in this trial, and the flow's run on the routed slice's views is the judge.
