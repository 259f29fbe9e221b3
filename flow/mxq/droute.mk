# mxq: settings of detailed routing only, which that stage lists among its inputs

# Before detailed routing, the M5 straps beside the slices' north pins start clear of the slices
# (droute_edge.tcl).
export PRE_DETAIL_ROUTE_TCL = $(MXQ_FLOW)/mxq/droute_edge.tcl

# Signals stay on M2 to M7. Global routing ranges up to M8 with no capacity there (fastroute.tcl),
# and detailed routing, left to that range, put pieces of 556 nets on M8 (runs/mxq-final-1.rst).
# These are the stock arguments with the layer range added.
export DETAILED_ROUTE_ARGS = -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
