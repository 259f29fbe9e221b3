# mxq: settings of detailed routing only, which that stage lists among its inputs

# Before detailed routing, the M5 straps beside the slices' north pins start clear of the slices,
# and signals are held to M2 to M7 (droute_edge.tcl).
export PRE_DETAIL_ROUTE_TCL = $(MXQ_FLOW)/mxq/droute_edge.tcl
