mxq, first detailed route: stopped with markers
===============================================

Detailed routing of the global route of ``mxq-route-4``, on 8 threads. The first attempt ran 14
passes of the stock 64 and was stopped, because from the fourth pass on the markers fell by
about five a pass of two to three minutes. The top's detailed routing now stops after 12
passes (``DETAILED_ROUTE_END_ITERATION``), and the second attempt repeated the first pass for
pass::

    markers after each pass: 30060 5228 4031 474 339 305 297 281 272 261 252 250 246

The flow then stopped, since the design had unrouted nets, and wrote no routed database::

    Error: detail_route.tcl, 79 Design has unrouted nets.

The 246 markers fall into three groups, by place and by net (``5_route_drc.rpt``):

===========================================  =======  =============================================
where                                        markers  what
===========================================  =======  =============================================
north edge, y 195.3 to 195.5 um              99       L2 data and core queue pins on M4 and M5 in
                                                      spacing and shorts with the M5 straps
                                                      (VDD 79, VSS 41 of the net counts) and with
                                                      each other
north edges of the slices, y 124.74 um       72       top wires on M5 and M6 that reach the slices'
                                                      north pins against the slices' obstruction
clock trunk (``clock_trunk_*``,              78       Rect Only on M3 to M5, where the trunk's
``clock_slice_*``)                                    wide non-default rule steps down to its
                                                      buffers' pins
===========================================  =======  =============================================

(The groups overlap by a few markers.) The causes are in the floorplan and the tree, not in
routing effort: the pin placer puts north-edge pins on the tracks of the M5 straps, the slices'
obstruction covers their own pin landing on M6, and the trunk's rule keeps its double width on
the layers below M6. The next pass keeps north-edge pins off the straps as ``pins.tcl`` already
did for M7, lets the trunk's rule hold on M6 and M7 only, and reads the slice pins' access in the
detailed router's report. A copy of this route that writes its database despite the unrouted nets
is in the working build only, for that reading.

Not reached: the ECO stage, fill, GDS and the top's sign-off run.
