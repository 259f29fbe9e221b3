# Repair on the global routes
# The tree's arrivals and the long nets of the strip read slower on the global routes than on the
# placement estimate. After the tree setup was +11.3 ps and hold -42.3 ps at FF, and on the global
# routes -124.0 ps and -76.2 ps with 858 slew misses (runs/mxq-route-3.rst). The top therefore
# repairs here, and the cells of each step are legalized and routed incrementally, as in the stock
# repair that this flow leaves out (route.mk).
# Detailed placement takes the top's displacement limit of its placement stage (500 um, layout.mk's
# DETAIL_PLACEMENT_ARGS, which the flow does not pass to this stage): repair_design put buffers of
# long wires over the slices, whose nearest rows lie farther than the default 500 sites and 100 rows
# (DPL-0036 on three such buffers in mxq-route-12).
proc route_changes {} {
  global_route -start_incremental
  detailed_placement -max_displacement {500 500}
  global_route -end_incremental {*}[resistance_aware]
  estimate_parasitics -global_routing
}

proc resistance_aware {} {
  return [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
}

# The clock groups are not balanced again here. cts_rebalance.tcl, which does that, ran once at this
# point: the tree read 524.9 to 574.8 ps at SS on the global routes (49.9 ps of skew) before it and
# 524.9 to 572.0 ps (47.2 ps) after it, but repair_design then stopped at once on an inconsistent
# parasitics state (EST-0104) after its edits, and the global route stage failed (mxq-route-12).
# The flat clock check judges the tree again on the extracted wires.

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slew and capacitance, then setup
repair_design_helper
route_changes
repair_timing_helper -setup
route_changes

# scan hold by buffer chains, then hold repair within its limit
# The resizer stops at once here (EST-0104, inconsistent parasitics state, after the chains'
# edits in mxq-route-4), so the few hold misses left go to the ECO stage, which repairs them with
# extracted parasitics.
global_route -start_incremental
source $::env(MXQ_FLOW)/mxq/hold_scan.tcl
global_route -end_incremental {*}[resistance_aware]
estimate_parasitics -global_routing
if {[catch {repair_timing_helper -hold -max_buffer_percent 2} message]} {
  utl::warn FLW 979 "hold repair on the global routes stopped: $message"
}
route_changes

source $::env(MXQ_FLOW)/common/grt_report.tcl
