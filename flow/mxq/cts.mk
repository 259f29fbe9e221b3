# mxq: clock tree settings, read after flow/common/cts.mk

# trunk along the north strip, with the tree built below its taps (cts.tcl)
export PRE_CTS_TCL = $(MXQ_FLOW)/mxq/cts.tcl

# Nets that clock no register, the trunk among them, route on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6

# after the tree: taps delayed until slices and top registers are clocked together, then the
# shared repair (cts_repair.tcl)
export POST_CTS_TCL = $(MXQ_FLOW)/mxq/cts.balance.tcl
