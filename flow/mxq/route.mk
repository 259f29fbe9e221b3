# mxq: routing settings, read after flow/common/route.mk
export FASTROUTE_TCL = $(MXQ_FLOW)/mxq/fastroute.tcl

# The slice tap nets as signals and scan hold before global routing (grt_pre.tcl, hold_scan.tcl). The stock repair at global route is left out,
# because its hold repair stalls on the scan paths and spends the buffer budget (mxq-cts-6,
# mxq-cts-7). The top's own repair on the global routes (grt_repair.tcl) takes its place and ends
# with the shared report.
export PRE_GLOBAL_ROUTE_TCL = $(MXQ_FLOW)/mxq/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MXQ_FLOW)/mxq/grt_repair.tcl

# Layers by resistance: global routing puts the nets that timing needs on the upper layers. On the
# tree of mxq-cts-8 the global routes read setup -124.0 ps (TNS -7.48 ns) and hold -76.2 ps without
# it, -31.4 ps (TNS -0.28 ns) and -21.0 ps with it (runs/mxq-route-3.rst).
export ENABLE_RESISTANCE_AWARE = 1

# Detailed routing starts with hold at -15 ps or better on the global routes. The few misses left
# there (four endpoints, at most -10.3 ps in mxq-route-4) are repaired on the routed database,
# with extracted parasitics, by the ECO stage's hold buffers (eco.tcl).
export MXQ_GRT_HOLD_FLOOR = -15

# Detailed routing of the top stops after 12 passes. From the fourth pass on, the markers left
# fell by about 5 a pass of 2 to 3 minutes (474 after the fourth, 235 after the fourteenth, in
# mxq-route-4), at pins on the north edge beside the M5 straps and at the slices' north edges,
# so later passes cost more than they gain. The ECO stage's route takes another ten.
export DETAILED_ROUTE_END_ITERATION = 12
