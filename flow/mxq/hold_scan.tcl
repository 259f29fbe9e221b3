# Hold on the scan chains, before global routing and again on the global routes (grt_repair.tcl).
# Chains are stitched by location, so a QN-to-SI hop often joins two clock-gate groups. The groups
# are balanced at SS, and at FF they part by up to 90 ps, so about 950 SI pins miss hold by up to
# 40 ps. The resizer's hold repair stalls on them (mxq-cts-6, mxq-cts-7), so each such SI pin gets
# its own chain of buffers here, sized from its slack.
# The queue macros' write pins ask 50 ps of hold at every corner, and after the tree their misses
# were left to the last (134 write data pins at up to -18.4 ps in mxq-cts-11, where hold repair
# stalled at -17.3 ps on one of them). They get the same chains, each short enough to keep 20 ps of
# setup at SS on its pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set target 10.0
set step_ps 9.0

# on the global routes once there are some, else on the placement estimate
set parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
set prefix [expr {[grt::have_routes] ? "scan_hold_grt" : "scan_hold"}]
set_propagated_clock [all_clocks]
estimate_parasitics $parasitics

set ::setup_step_ps 18.0
set ::setup_keep_ps 20.0

# SI pins and queue macro inputs below 0 ps of hold, each with its slack and the number of buffers
# that its setup allows (none for an SI pin, whose setup is not at stake)
proc scan_hold_endpoints {} {
  # the paths first: a pin's setup slack starts a search that frees them
  set misses {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [get_property $path endpoint] [get_property $path slack]
  }
  set found {}
  foreach {pin slack} $misses {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend found [list $iterm $slack -1]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "fakeregfile_64x64"} {
      set setup [get_property $pin slack_max]
      set room [expr {int(floor(($setup - $::setup_keep_ps) / $::setup_step_ps))}]
      lappend found [list $iterm $slack $room]
    }
  }
  return $found
}

set added 0
for {set round 1} {$round <= 2} {incr round} {
  set endpoints [scan_hold_endpoints]
  utl::info FLW 990 "scan hold round $round: [llength $endpoints] SI and queue macro pins below 0 ps"
  if {![llength $endpoints]} break
  set macro_pins 0
  foreach entry $endpoints {
    lassign $entry iterm slack room
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set count [expr {max(1, int(ceil(($target - $slack) / $step_ps)))}]
    if {$room >= 0} {
      # a macro pin: the chain stands at the pin, within the setup that the pin has to spare
      set count [expr {min($count, $room)}]
      if {$count < 1} continue
      set box [$iterm getBBox]
      set x [$box xMin]
      set y [$box yMin]
      incr macro_pins
    }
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
  utl::info FLW 992 "hold round $round: $macro_pins of them queue macro pins"
  global_connect
  detailed_placement
  estimate_parasitics $parasitics
}
utl::info FLW 991 "scan hold: $added buffers"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
