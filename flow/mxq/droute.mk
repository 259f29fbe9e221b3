# mxq: hooks of detailed routing and fill, read only by those two stages, which list this file
# among their inputs
#
# Before detailed routing, the M5 straps beside the slices' north pins start clear of the slices
# (droute_edge.tcl); after it, the ports that abut slice pins get a wire over the shape that they
# share, for the flow's check that every net is routed (droute_post.tcl). Before fill, those wires
# come off again, since extraction rejects a wire inside a pin (fill_pre.tcl).
export PRE_DETAIL_ROUTE_TCL = $(MXQ_FLOW)/mxq/droute_edge.tcl
export POST_DETAIL_ROUTE_TCL = $(MXQ_FLOW)/mxq/droute_post.tcl
export PRE_FILLCELL_TCL = $(MXQ_FLOW)/mxq/fill_pre.tcl
