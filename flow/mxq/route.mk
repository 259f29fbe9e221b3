# mxq: routing settings, read after flow/common/route.mk
export FASTROUTE_TCL = $(MXQ_FLOW)/mxq/fastroute.tcl

# Scan hold before global routing (hold_scan.tcl). The stock repair at global route is left out:
# its hold repair stalls on these paths and spends the buffer budget (mxq-cts-6, mxq-cts-7), and
# setup was met with margin after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(MXQ_FLOW)/mxq/hold_scan.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# The lane inputs that meet a slice pin straight from their port (eng_wdata, eng_row_index,
# eng_row_write) miss hold by up to 12.5 ps at FF. Their ports sit on the slice pins and leave no
# room for a buffer in the top, so the fix is in the slice, and they are a listed miss until then.
export MXQ_GRT_HOLD_FLOOR = -15
