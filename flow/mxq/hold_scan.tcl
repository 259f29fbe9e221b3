# Hold on the scan chains, before global routing and again on the global routes (grt_repair.tcl).
# Chains are stitched by location, so a QN-to-SI hop often joins two clock-gate groups. The groups
# are balanced at SS, and at FF they part by up to 90 ps, so about 950 SI pins miss hold by up to
# 40 ps. The resizer's hold repair stalls on them (mxq-cts-6, mxq-cts-7), so each such SI pin gets
# its own chain of buffers here, sized from its slack.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set target 10.0
set step_ps 9.0

# on the global routes once there are some, else on the placement estimate
set parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
set prefix [expr {[grt::have_routes] ? "scan_hold_grt" : "scan_hold"}]
set_propagated_clock [all_clocks]
estimate_parasitics $parasitics

proc scan_hold_endpoints {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} continue
    lappend found [list [sta::sta_to_db_pin $pin] [get_property $path slack]]
  }
  return $found
}

set added 0
for {set round 1} {$round <= 2} {incr round} {
  set endpoints [scan_hold_endpoints]
  utl::info FLW 990 "scan hold round $round: [llength $endpoints] SI pins below 0 ps"
  if {![llength $endpoints]} break
  foreach entry $endpoints {
    lassign $entry iterm slack
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set count [expr {max(1, int(ceil(($target - $slack) / $step_ps)))}]
    set net [$iterm getNet]
    $iterm disconnect
    for {set k 0} {$k < $count} {incr k} {
      set buffer [odb::dbInst_create $block $buffer_master "${prefix}_${round}_$added"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "${prefix}_${round}_${added}_net"]
      [$buffer findITerm Y] connect $net
      incr added
    }
    $iterm connect $net
  }
  global_connect
  detailed_placement
  estimate_parasitics $parasitics
}
utl::info FLW 991 "scan hold: $added buffers"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
