# Last fixes on the routed and filled database (5_3_fillcell.odb), written as 5_route.odb for
# the final stage: a buffer for each input port that still meets logic directly, an incremental
# route, fill and supplies, with hold buffers where eco_timing.tcl found hold misses before it and
# faster drivers for nets over the slew limit after it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set core [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# input ports without a buffer
# The scan inputs are connected when the chains are stitched, after buffer_ports has run, so
# they reach the first flop of their chain directly.
set port_buffer NULL
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  # A port that meets a hardened block's pin (the top's lane ports, which abut their slice) is
  # budgeted in that block's constraints and gets no buffer.
  set at_block 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} { set at_block 1 }
  }
  if {$at_block} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[[lindex $loads 0] getInst] getMaster]
  } else {
    lappend bare $bterm
  }
}
utl::info FLW 960 "[llength $bare] input ports without a buffer"

remove_fillers
global_route -start_incremental

set rerouted {}
foreach bterm $bare {
  set name [$bterm getName]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer "${name}_input_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend rerouted $net $inner
  utl::info FLW 961 "input buffer for $name"
}

# hold buffers: a chain of BUFx2 ahead of each register input that eco_timing.tcl listed
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_added 0
set file [open $::env(OBJECTS_DIR)/eco_hold.txt]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line name pin count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 967 "no instance $name for hold buffers" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  lappend rerouted $net
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  # at a hardened block, the chain starts at the pin; legalization moves it to the nearest row
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $hold_master "eco_hold_$hold_added"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "eco_hold_${hold_added}_net"]
    [$buffer findITerm Y] connect $net
    lappend rerouted $net
    incr hold_added
  }
  $iterm connect $net
}
close $file
utl::info FLW 968 "$hold_added hold buffers"

# legalize the new cells only, then route what changed
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_input_buffer [$inst getName]] &&
      ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
# Few nets change here, and markers that the full route left (a pin against a neighbour's
# obstruction) do not go away with more passes, so the passes are capped.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 10 -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(MXQ_FLOW)/common/connect.tcl
write_db $::env(RESULTS_DIR)/5_route.odb
