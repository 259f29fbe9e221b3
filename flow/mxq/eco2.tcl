# Second ECO round of the top, on the routed database of the first round (5_4_eco1.odb) and its
# extracted parasitics (eco2_extract.tcl). Writes 5_5_eco2.odb, which the stage moves to 5_route.odb
# for the final stage.
#
# The first round (the flow's ECO stage, eco.tcl) repairs on the route stage's wires and then
# routes every signal net again, so its repairs are judged on wires that it did not see: after it,
# the top read setup -49.6 ps at SS, hold +0.1 ps at FF and 192 slew misses, with 16 markers of
# the detailed route left at the clock trunk's buffers and at a slice's edge (mxq-final-2). This
# round repairs on the wires that the first one routed, routes globally only what it changes and
# the nets that carry those markers, and routes every signal net in detail along its guide, so that
# the nets that did not change follow the routes that it timed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco1.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc timing_line {step} {
  utl::info FLW 984 [format "%s: setup %.1f ps, hold %.1f ps, %d slew misses" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}

# Signal nets that the first round's detailed route left markers on (its 5_4_eco_drc.rpt). The
# report names them with their brackets escaped, as the database does. Supplies and clock nets
# keep their wires: in mxq-final-2 this round also routed again the five trunk nets that carried
# first-round markers, its global route gave them other paths, and their stages from the middle
# buffers west slowed from 50 to 69 ps to 66 to 185 ps, which put 200 ps on every sink at SS. A
# marker between a trunk wire and a signal is cleared by the signal's detailed route below, which
# routes every signal net around the kept clock wires.
set marked {}
set kept {}
set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} continue
  foreach src [regexp -all -inline {\S+} $srcs] {
    if {![regexp {^net:(.*)$} $src -> name] || $name in {VDD VSS}} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 920 "no net $name of the first round's markers" }
    if {[$net getSigType] ne "SIGNAL"} {
      if {$net ni $kept} { lappend kept $net }
      continue
    }
    if {$net ni $marked} { lappend marked $net }
  }
}
close $file
utl::info FLW 922 "[llength $marked] signal nets with markers of the first round's route; [llength $kept] clock nets with markers keep their wires"

# Until mxq-final-2, the route stage's trim of the M5 straps at the slices' north edges
# (droute_edge.tcl) took out every via of the strap's special wire inside the band above each
# slice, and with them the M1-M2
# via arrays that run the length of the two VDD rails in that band (y 128.52 and 129.06 um). Those
# rails then had no connection, and the final stage's supply check stopped (PSM-0069 on VDD in the
# first attempt of mxq-final-2). Each rail of either supply without an M1-M2 via gets back the
# array that the other rails of its length carry. The trim now keeps the rails' arrays and takes
# the cut stacks' M3 and M4 pieces with their vias, so this proc and the next one should find
# nothing; they stay, and their counts are in the log, so that a database routed without that fix
# is still mended here.
proc rail_vias {} {
  set block [ord::get_db_block]
  set restored 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set with_via [dict create]
    set via_by_length [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getWireShapeType] ne "FOLLOWPIN"} continue
        set yc [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
          dict set with_via $yc,[$box xMin],[$box xMax] 1
          dict set via_by_length [expr {[$box xMax] - [$box xMin]}] $via
        } elseif {[[$box getTechLayer] getName] eq "M1"} {
          lappend rails [list $swire $yc [$box xMin] [$box xMax]]
        }
      }
    }
    foreach rail $rails {
      lassign $rail swire yc x0 x1
      set found 0
      dict for {key unused} $with_via {
        lassign [split $key ,] vy vx0 vx1
        if {$vy == $yc && $vx0 < $x1 && $vx1 > $x0} { set found 1; break }
      }
      if {$found} continue
      # the arrays stop 7 nm inside each end of the rail
      set length [expr {$x1 - $x0 - 14}]
      if {![dict exists $via_by_length $length]} {
        utl::error FLW 929 "$name rail at y [expr {$yc / 1000.0}] um has no M1-M2 via, and no array of its length to copy"
      }
      odb::dbSBox_create $swire [dict get $via_by_length $length] [expr {($x0 + $x1) / 2}] $yc FOLLOWPIN
      utl::info FLW 930 "$name rail at y [expr {$yc / 1000.0}] um: M1-M2 via array restored"
      incr restored
    }
  }
  utl::info FLW 926 "$restored rails given back their M1-M2 via array"
  return $restored
}
rail_vias

# The same trim left the M3 pieces of the via stacks that it cut, with no via above or below them;
# the supply check counts each as an unconnected shape. Each M3 piece of either supply with no via
# to M2 or M4 at its centre, where a stack's vias stand, goes.
proc loose_m3 {} {
  set block [ord::get_db_block]
  set removed 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set centres [dict create]
    set pieces {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {"M3" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
          dict set centres [expr {[$box xMin] + [$box xMax]}],[expr {[$box yMin] + [$box yMax]}] 1
        } elseif {[[$box getTechLayer] getName] eq "M3"} {
          lappend pieces $box
        }
      }
    }
    foreach box $pieces {
      if {[dict exists $centres [expr {[$box xMin] + [$box xMax]}],[expr {[$box yMin] + [$box yMax]}]]} continue
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  utl::info FLW 934 "$removed loose M3 pieces of the supplies removed"
  return $removed
}
loose_m3

remove_fillers

# cells before the repairs, to find the ones that they add, resize or move
set cells [dict create]
foreach inst [$block getInsts] { dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }

# The first round's extracted wires, with new wires estimated as that round does (1.5 times the
# platform's signal capacitance and 1.1 times its resistance).
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -signal -resistance 3.55e-02 -capacitance 2.60e-01
estimate_parasitics -placement
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(OBJECTS_DIR)/eco2_timing.spef }
timing_line "extracted"

# Slew to 296 ps, with the kit's 320 ps as the design's limit on the slice inputs (design review
# K14), as in the first round.
set_max_transition 320 [current_design]
repair_design -slew_margin 7.5
timing_line "slew repair"

# The repair prices a net by its own wire estimate, so a routed net whose extracted wire is far
# slower than that estimate keeps its slew (the clock gate copies' scan enable, 370 to 393 ps on a
# net of 24 loads and about 100 um in mxq-route-13). On such a wire the slew grows with the square
# of its length, so each net still over the target gets a buffer halfway between its driver and the
# centre of its loads over the target, which then drives those loads alone.
sta::find_delays
set split 0
set over [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 296.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict lappend over [get_full_name $net] $pin
}
dict for {name pins} $over {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set driver_iterm [sta::sta_to_db_pin $driver]
  if {$driver_iterm eq "NULL"} continue
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$driver_iterm getBBox]
  set x [expr {($sx / [llength $pins] + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $dbu}]
  set y [expr {($sy / [llength $pins] + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $name -load_pins $pins -location [list $x $y] \
    -buffer_name eco2_slew_$split -net_name eco2_slew_${split}_net
  utl::info FLW 923 [format "%s: %d loads over 296 ps take a buffer at (%.1f, %.1f)" $name [llength $pins] $x $y]
  incr split
}
if {$split} {
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells eco2_slew_*]]] {
    est::estimate_parasitic_net [sta::find_net [get_full_name $net]]
  }
}
timing_line "slew buffers ($split)"

# setup, then hold to the flow's margin (10 ps), since every signal net is routed in detail again
# below: the first round's full route took hold from +5.0 ps on its estimate to -2.9 ps extracted
source $::env(LAYER_PARASITICS_FILE)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
timing_line "setup repair"
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
timing_line "hold repair"
# the pins still over the slew limit, for the record
report_check_types -max_slew -violators -verbose > $::env(REPORTS_DIR)/5_5_eco2_slew.rpt

# legalize the new and resized cells only, within the top's placement reach of 500 um
set rerouted $marked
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
utl::info FLW 924 "$added cells added, $resized resized"
detailed_placement -max_displacement {500 500}
foreach inst $locked { $inst setPlacementStatus PLACED }

# The changed nets and the marked ones lose their wires and are routed globally. All of them are
# signal nets, so the trunk keeps its wires and its wide rule.
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 925 "[llength $rerouted] nets routed again"
global_route -congestion_iterations 30 -allow_congestion -verbose

# A detailed route of the changed nets around the kept wires stopped with DRT-1231 (a pin without
# an access point, here the scan input of a store merge flop) at the start of its third pass, as it
# did in the first round's fifth attempt (mxq-route-13), while the first round's route of every
# signal net never met it. So every signal net loses its wires and is routed in detail again, each
# along the guides that the database keeps: the first round's global routes for the nets that did
# not change, the new ones for those that did. The clock nets keep their wires.
set cleared 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
if {[llength $unguided]} {
  utl::error FLW 935 "[llength $unguided] signal nets have no guide, such as [lrange $unguided 0 4]"
}
utl::info FLW 936 "$cleared signal nets lose their wires and are routed in detail along their guides"

# Detailed route on M2 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The clock trunk is held out of the route, its shapes at their true widths standing in as
# obstructions, and gets its wires back after it, tapers included (common/wire_hold.tcl): the
# first round's router, which reads a kept wire at the layers' default widths, left signals beside
# and over the trunk (mxq-signoff-3).
source $::env(MXQ_FLOW)/mxq/trunk_keep.tcl
source $::env(MXQ_FLOW)/common/wire_hold.tcl
set trunk {}
foreach net [$block getNets] {
  if {[string match clock_trunk_*_out [$net getName]]} { lappend trunk $net }
}
if {![llength $trunk]} { utl::error FLW 839 "no trunk net (clock_trunk_*_out) to hold" }
set held [wires_hold $trunk]
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco2_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
wires_release $held

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(MXQ_FLOW)/common/connect.tcl
write_db $::env(RESULTS_DIR)/5_5_eco2.odb
