# mxq: routing settings, read after flow/common/route.mk
export FASTROUTE_TCL = $(MXQ_FLOW)/mxq/fastroute.tcl

# Scan hold before global routing (hold_scan.tcl). The stock repair at global route is left out:
# its hold repair stalls on these paths and spends the buffer budget (mxq-cts-6, mxq-cts-7), and
# setup was met with margin after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(MXQ_FLOW)/mxq/hold_scan.tcl
export SKIP_INCREMENTAL_REPAIR = 1
