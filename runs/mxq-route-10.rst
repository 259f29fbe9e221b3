mxq, tenth route: the store merges' bands
=========================================

``mxq-route-9`` stopped with its overflow at the west end of slice 3's store merge band. This
record covers a flow run with the merges stretched over their bands and four trials of the band
alone, each placed with the top's flow and routed globally without the clock tree.

Flow run with the merges stretched (``make route-top``, 8 threads). ``regions.tcl`` mapped each
merge's cells, in the placer's order, from their span after global placement (158.6 to 212.2 um)
onto the band's 124.7 um. Placement read setup -61.7 ps and 111 slew misses; the tree stage, as in
``mxq-cts-11``, read setup +14.6 ps, hold -16.3 ps after 6,931 hold buffers (7,328 misses before) and 973 slew misses on
the placement estimate, nearly all on the enable and test-enable nets of the clock gates' copies,
which the global route stage's repair buffers. The global route then had 7,095 gcells over
capacity after 5 rounds (total overflow 9,545), over slices 0 and 1 as well as the strip, on the L2
read beat, the store beats and the merges' own nets, and was stopped.

Trials (``build`` only, 4 or 8 threads): the top placed by its own flow with a variant of
``regions.tcl``, then ``global_route`` for 10 rounds on the placement with the clock nets left out,
reading the congestion report:

========================================  ================  ================  ==========
band variant                              after 5 rounds    after 10 rounds   hot spot
========================================  ================  ================  ==========
8.1 um, cells beyond the band clamped     104 / 233         37 / 65           x 400-420
16.2 um, clamped                          133 / 221         39 / 47           x 240-280
8.1 um, stretched over the band           3,455 / 4,442     not read          everywhere
8.1 um, cells beyond spread at 50%        133 / 326         74 / 119          x 400-420
========================================  ================  ================  ==========

(gcells over capacity / total overflow.) What is left in every variant lies where a slice's north
edge meets a channel: gcells of the row that straddles the slice's edge have no horizontal
capacity, and the slices' north pins for the store beat and the access write data start at their
west ends (1,024 pins over the first 74 um at 0.144 um), under the merge's own cells and the
channel's north-south nets. A taller band moves the spot from slice 3's corner to slice 2's; the
clamped 8.1 um band stays in the flow. The stretched band is withdrawn, and the top stays placed
and routed globally only as far as this record says.
