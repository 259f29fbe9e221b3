# Last fixes on the routed and filled database (5_3_fillcell.odb), written as 5_route.odb for
# the final stage: slew and setup repair on the extracted wires, a buffer for each input port that
# still meets logic directly, an incremental route, fill and supplies, with hold buffers where
# eco_timing.tcl found hold misses before it and faster drivers for nets over the slew limit after it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
# the hardened slices, where this stage runs at the top
set partitions [get_cells -quiet -filter "ref_name == mxq_slice"]
set core [$block getCoreArea]

proc timing_line {step} {
  utl::info FLW 984 [format "%s: setup %.1f ps, hold %.1f ps, %d slew misses" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}

# worst slew at either corner over the pins of a net that have a Liberty limit
proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Drivers of nets still over the target after repair_design, which resizes only logic gates for
# a driver's own slew and keeps off the strip's port nets (cts.tcl). Each takes the smallest
# stronger cell of its function and threshold voltage that brings its net and its inputs under
# the target, and keeps its cell where none does.
proc upsize_drivers {target} {
  sta::find_delays
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] <= $target} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {$driver ni $drivers} { lappend drivers $driver }
    }
  }
  foreach driver $drivers {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Za-z0-9]+?)x\d+(p\d+)?f?_ASAP7_75t_(L|R|SL)$} $master -> family fraction vt]} continue
    set original [lindex [get_lib_cells */$master] 0]
    set nets [concat [get_nets -of_objects $driver] \
      [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
    set before [worst_slew [get_nets -of_objects $driver]]
    # fractional drives aside, as the kit update bans them
    set candidates {}
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set name [get_name $lib_cell]
      if {[lsearch -index 0 $candidates $name] >= 0 || [get_property $lib_cell dont_use]} continue
      if {![regexp "^${family}x\\d+f?_ASAP7_75t_$vt\$" $name]} continue
      if {[get_property $lib_cell area] <= [get_property $original area]} continue
      lappend candidates [list $name [get_property $lib_cell area] $lib_cell]
    }
    set fixed 0
    foreach candidate [lsort -real -index 1 $candidates] {
      replace_cell $cell [lindex $candidate 2]
      sta::find_delays
      set worst 0.0
      foreach net $nets { set worst [expr {max($worst, [worst_slew $net])}] }
      if {$worst <= $target} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      utl::info FLW 985 [format "%s: %s to %s, slew %.1f to %.1f ps" [get_full_name $cell] $master \
        [get_property $cell ref_name] $before $worst]
    } else {
      replace_cell $cell $original
      utl::warn FLW 986 [format "%s (%s): no stronger cell brings its slew of %.1f ps under %.1f ps" \
        [get_full_name $cell] $master $before $target]
    }
  }
}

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
# At the top the incremental global route of the repairs' nets did not end: it was still in the
# maze router's overflow rounds after 63 minutes, and after 77 with -allow_congestion
# (mxq-route-13). There the changed nets lose their wires and a global route of its own, after the
# repairs, routes the nets that have none (4,545 nets in 6 minutes on a copy of the stage).
if {![llength $partitions]} {
  global_route -start_incremental
}

# cells before the repairs, to find the ones that they add, resize or move
set cells [dict create]
foreach inst [$block getInsts] { dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }

# extracted parasitics of the hold step (eco_timing.tcl), read for each corner
# A net that the repairs change is estimated from its placement instead. On the top's routed
# database the extracted capacitance of nets over 20 fF was 1.45 to 1.67 times the estimate's
# (runs/eco-repair-trial-1.rst), so the slew repair estimates new wires at 1.5 times the
# platform's signal capacitance and 1.1 times its resistance.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -signal -resistance 3.55e-02 -capacitance 2.60e-01
estimate_parasitics -placement
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(OBJECTS_DIR)/eco_timing.spef }
timing_line "extracted"

# Slew to 296 ps at both corners, 7.5% under the Liberty limit of 320 ps, which leaves the kit
# update's rise in wire capacitance some room: buffers on long nets and nets with many loads,
# larger drivers for the rest.
# The slice's timing view carries no slew limit on its inputs, so at the top the nets into slice
# pins went unrepaired, up to 1.96 ns at SS on the routed database (runs/mxq-route-13.rst). Each
# slice input meets a port buffer of the kit inside the slice, whose limit is 320 ps, so the top
# takes the kit's limit as the design's own wherever slices stand.
if {[llength $partitions]} {
  set_max_transition 320 [current_design]
  timing_line "slice inputs limited"
}
repair_design -slew_margin 7.5
upsize_drivers 296.0
timing_line "slew repair"
# At the top one net of long wires (the clock gates' scan enable) kept 16 pins over the limit after
# the first pass, so a second pass takes the nets that the first one left.
if {[llength $partitions] && [sta::max_slew_violation_count] > 0} {
  repair_design -slew_margin 7.5
  timing_line "second slew repair"
}

# setup, with the platform's wire estimate again
source $::env(LAYER_PARASITICS_FILE)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
timing_line "setup repair"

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
timing_line "hold buffers"

# The chains are sized from a fixed delay a buffer, so the resizer takes the endpoints that they
# leave below zero. With the flow's hold margin it added 965 buffers on the top, against 4 at zero.
# At the top every signal net is routed again after this (below), and a full route can move slack
# by a few ps against the estimate before it, so there hold is repaired to 5 ps.
if {[llength $partitions]} {
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin 5
} else {
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN)
}
timing_line "hold repair"

# legalize the new and resized cells only, then route what changed
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    lassign [dict get $cells $name] before location
    set after [[$inst getMaster] getName]
    if {$before ne $after} { incr resized }
    # another threshold voltage of the same cell keeps its place and wires
    if {[regsub {_(L|R|SL)$} $before {}] eq [regsub {_(L|R|SL)$} $after {}] && $location eq [$inst getLocation]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend rerouted $net }
  }
}
utl::info FLW 987 "$added cells added, $resized resized"
# The top's buffers of long wires may stand over a slice, whose nearest rows lie beyond the default
# reach (DPL-0036 in mxq-route-13), so there the top's placement limit (500 um, its layout.mk)
# applies, which the flow passes only to its placement stage.
if {[llength $partitions]} {
  detailed_placement -max_displacement {500 500}
} else {
  detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength $partitions]} {
  # At the top the detailed route of the changed nets among the kept wires stopped with DRT-1231
  # (a pin without an access point), each time at another pin (two stops in the fifth attempt of
  # mxq-route-13), and its first full pass left 63,609 markers, against 30,758 in the full route
  # of that run. Every signal net therefore loses its
  # wires and is routed again, globally and in detail; the clock nets keep theirs, so the tree
  # and the trunk's wide rule stay as routed and timed.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 993 "$cleared signal nets lose their wires for a full route"
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    {*}[expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
} else {
  global_route -end_incremental
}
set_propagated_clock [all_clocks]
# The detailed router takes its layers from set_routing_layers. The top's global range ends at M8
# with no capacity there (its fastroute.tcl), and its signals stay on M2 to M7, so the range is
# set again to the level's own. In the slice it is the range that global routing had.
proc routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
routing_layers
# Few nets change here, and markers that the full route left (a pin against a neighbour's
# obstruction) do not go away with more passes, so the passes are capped.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 10 -verbose 1]
if {[llength $partitions]} {
  # the clock trunk keeps the route stage's wires, tapers included (flow/mxq/trunk_keep.tcl)
  source $::env(MXQ_FLOW)/mxq/trunk_keep.tcl
  set kept [trunk_keep $block]
  # At the top the route stopped on a copy of this stage with DRT-1231, a scan enable pin without
  # an access point among the wires kept around it (mxq-route-13). The wires of the nets of that
  # cell and of the cells within 1 um of it then go, the nets without wires are routed globally
  # again, and the route runs again, five times at the most. The error names the pin only in the
  # log, which the stage reads back through a tee.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args}]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 5 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> name pin]} {
      utl::error FLW 988 "detailed route stopped in attempt $attempt"
    }
    # the log gives the database's name, with its brackets escaped
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { utl::error FLW 989 "no instance $name, whose pin $pin has no access point" }
    set box [$inst getBBox]
    set margin [$block getDbUnitsPerMicron]
    set cleared 0
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < [$box xMin] - $margin || [$obox xMin] > [$box xMax] + $margin} continue
      if {[$obox yMax] < [$box yMin] - $margin || [$obox yMin] > [$box yMax] + $margin} continue
      if {[[$other getMaster] isBlock]} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    utl::warn FLW 990 "detailed route stopped at $name/$pin: $cleared nets around it lose their wires, and the route runs again"
    global_route -congestion_iterations 30 -allow_congestion
    routing_layers
  }
  trunk_restore $kept
} else {
  detailed_route {*}$route_args
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(MXQ_FLOW)/common/connect.tcl
write_db $::env(RESULTS_DIR)/5_route.odb
