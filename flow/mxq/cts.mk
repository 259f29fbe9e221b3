# mxq: clock tree settings, read after flow/common/cts.mk

# trunk from the west-edge clk pin along the north strip, with the tree built below its taps
# (cts.tcl)
export PRE_CTS_TCL = $(MXQ_FLOW)/mxq/cts.tcl

# Nets that clock no register, the trunk among them, route on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6

# after the tree: clock groups delayed until slices, top registers and queue macros are clocked
# together, then the shared repair (cts_repair.tcl)
export POST_CTS_TCL = $(MXQ_FLOW)/mxq/cts.balance.tcl

# the same balance again on the global routes, for the start of the global route stage's hook
export MXQ_CTS_REBALANCE = $(MXQ_FLOW)/mxq/cts_rebalance.tcl
