# Replacement of the banned instances, legalization of changed cells and their incremental route,
# shared by the trial and the ECO of the kit update. Sourced into a session with the database open.

# the project's flow folder, which the trial's sessions name in no variable
set kit_flow [file normalize [file join [file dirname [info script]] ..]]

# banned cell -> {replacement, inverter or -, pin map}, from kit_update.py's replacements.txt
proc kit_read_replacements {path} {
  set replacements [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line banned gate inverter pins
    set map [dict create]
    foreach pair [split $pins ,] { dict set map {*}[split $pair :] }
    dict set replacements $banned [list $gate $inverter $map]
  }
  close $file
  return $replacements
}

# Every banned instance takes its cell from replacements.txt, and a four-input AOI or OAI becomes
# its AO or OA cell with an inverter after it. Returns the instances placed anew.
proc kit_replace_banned {path} {
  set replacements [kit_read_replacements $path]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set changed {}
  set count [dict create]
  foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![dict exists $replacements $old]} continue
    lassign [dict get $replacements $old] gate inverter map
    set master [$db findMaster $gate]
    if {$master eq "NULL"} { utl::error FLW 801 "no master $gate" }
    set name [$inst getName]
    dict incr count "$old -> $gate[expr {$inverter eq "-" ? "" : " + $inverter"}]"

    # same pins: the master alone changes
    set same 1
    dict for {from to} $map { if {$from ne $to} { set same 0 } }
    if {$same && $inverter eq "-"} {
      if {![$inst swapMaster $master]} { utl::error FLW 802 "$name: $old to $gate refused" }
      lappend changed $inst
      continue
    }

    # otherwise a new instance of the same name, its pins connected by the map
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend changed $inst
    set output ""
    foreach {pin net} $connections {
      set iterm [$inst findITerm [dict get $map $pin]]
      if {[$iterm getIoType] eq "OUTPUT"} { set output $net; continue }
      $iterm connect $net
    }
    if {$inverter eq "-"} {
      [$inst findITerm [dict get $map Y]] connect $output
      continue
    }

    # the inverter after the AO or OA cell drives the old output net
    set inner [odb::dbNet_create $block "${name}_kit_inner"]
    [$inst findITerm [dict get $map Y]] connect $inner
    set second [odb::dbInst_create $block [$db findMaster $inverter] "${name}_kit_inverter"]
    $second setLocation [expr {$x + [$master getWidth]}] $y
    $second setPlacementStatus PLACED
    [$second findITerm A] connect $inner
    [$second findITerm Y] connect $output
    lappend changed $second
  }
  dict for {key value} $count { utl::info FLW 803 "$key: $value" }
  utl::info FLW 804 "[llength $changed] instances placed anew"
  return $changed
}

# name -> {master x y} of every instance, to find later what was added, resized or moved
proc kit_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Instances added, resized or moved since the snapshot. Another threshold voltage of the same cell
# in the same place keeps its footprint and its wires, so it is left out.
proc kit_changed_since {cells} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master x y
      set stem [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
      if {[list $x $y] eq [$inst getLocation] && [regsub {_(L|R|SL)$} $master {}] eq $stem} continue
    }
    lappend changed $inst
  }
  return $changed
}

# signal nets on the pins of the given instances
proc kit_signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}

# Nets to route again after the given instances changed: their signal nets, and their clock nets,
# since a replaced clock inverter (CKINVDCx5p33 to the wider CKINVDCx8) is legalized elsewhere and
# its pins leave the clock net's kept wire (two open clock nets in mxq-kit-eco-2).
proc kit_changed_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}

# The cells on held nets are held too while repairs run, since a new size would move their pins off
# the held wires. The resizer stops with RSZ-3006 where it would put a buffer before a held cell's
# input (a clock gate's enable at the top), so the other nets on the held cells are held for the
# repairs too. Returns what kit_release_after_repairs lets go again.
proc kit_hold_for_repairs {} {
  set held_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
        break
      }
    }
  }
  utl::info FLW 816 "[llength $held_cells] cells on held nets held for the repairs"
  set held_pin_nets {}
  foreach inst $held_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      $net setDoNotTouch 1
      lappend held_pin_nets $net
    }
  }
  utl::info FLW 838 "[llength $held_pin_nets] other nets on held cells held for the repairs"
  return [list $held_cells $held_pin_nets]
}

proc kit_release_after_repairs {hold} {
  lassign $hold held_cells held_pin_nets
  foreach inst $held_cells { $inst setDoNotTouch 0 }
  foreach net $held_pin_nets { $net setDoNotTouch 0 }
}

# Legalizes the given instances alone: every other placed instance is locked meanwhile.
proc kit_legalize {changed} {
  set moving [dict create]
  foreach inst $changed { dict set moving [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # the top's placement reach, as in the flow's ECO stage (eco.tcl, DPL-0036 in mxq-route-13)
  if {[kit_is_top]} {
    detailed_placement -max_displacement {500 500}
  } else {
    detailed_placement
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# After global_route -start_incremental, the given nets are marked as changed for the global router
# (each pin connected again) and lose their wires, and the global router gives them guides, which
# the database keeps for the detailed route.
proc kit_global_route {nets} {
  kit_unroute $nets
  utl::info FLW 805 "[llength $nets] nets rerouted"
  global_route -end_incremental
}

proc kit_unroute {nets} {
  foreach net $nets {
    if {[$net isDoNotTouch]} { utl::error FLW 807 "[$net getName] is held, but a cell on it changed" }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# Detailed route of the nets that have guides and no wires, on the level's own layers. The top's global
# range ends at M8 with no capacity there (its fastroute.tcl), and its signals stay on M2 to M7.
# An ECO's detailed route can stop with DRT-1231 on a pin without an access point among the kept
# wires. The error carries only its code, so the pin is read from the log through a tee. In the
# slice, that pin's instance has the wires of all its nets taken out and they are routed
# incrementally again. At the top the wires of the nets of that cell and of the cells within 1 um
# of it go, held nets aside, and the nets without wires are routed globally again, as in the
# flow's ECO stages (eco.tcl, mxq/eco2.tcl).
proc kit_detailed_route {drc_report fastroute {iterations 10}} {
  set block [ord::get_db_block]
  set top [kit_is_top]
  if {$top} {
    # Held nets without ports are held out of the route with their shapes as obstructions
    # (common/wire_hold.tcl), since the router reads a kept wire at the layers' default widths and
    # lays signals beside the trunk's wide wires (mxq-signoff-3); the nets from a port to its
    # buffer, which that hold does not take, are copied and put back.
    source $::kit_flow/mxq/trunk_keep.tcl
    source $::kit_flow/common/wire_hold.tcl
    set hold {}
    set keep {}
    foreach net [$block getNets] {
      if {![$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
      if {[llength [$net getBTerms]]} { lappend keep $net } else { lappend hold $net }
    }
    set held [wires_hold $hold]
    set kept [kit_keep_held $keep]
  }
  for {set attempt 1} {1} {incr attempt} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt == 5 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> name pin]} {
      error $message
    }
    # the log gives the database's name, with its brackets escaped
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error $message }
    utl::warn FLW 806 "detailed route stopped at $name/$pin; the wires of its nets go and the route runs again"
    source $fastroute
    if {!$top} {
      global_route -start_incremental
      kit_global_route [kit_signal_nets [list $inst]]
      continue
    }
    set box [$inst getBBox]
    set margin [$block getDbUnitsPerMicron]
    set near {}
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < [$box xMin] - $margin || [$obox xMin] > [$box xMax] + $margin} continue
      if {[$obox yMax] < [$box yMin] - $margin || [$obox yMin] > [$box yMax] + $margin} continue
      if {[[$other getMaster] isBlock]} continue
      lappend near $other
    }
    set cleared 0
    foreach net [kit_signal_nets $near] {
      if {[$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    utl::info FLW 817 "$cleared nets around $name lose their wires"
    global_route -congestion_iterations 30 -allow_congestion
  }
  if {$top} {
    wires_release $held
    kit_restore_held $kept
  }
}

# The detailed router writes back every net that it read, the held ones too, and in the flow's ECO
# rounds it wrote the clock trunk's tapered pin-access pieces back at the wide rule's width (see
# mxq/trunk_keep.tcl). So at the top the wire of each given held net is copied to an unattached
# wire before the route and attached again after it; kit_check_held then compares them with the
# frozen ones.
proc kit_keep_held {nets} {
  set block [ord::get_db_block]
  set kept {}
  foreach net $nets {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    lappend kept [list $net $copy]
  }
  return $kept
}

proc kit_restore_held {kept} {
  foreach item $kept {
    lassign $item net copy
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $copy attach $net
  }
  utl::info FLW 827 "[llength $kept] held wires put back after the detailed route"
}

# The top holds the hardened slices.
proc kit_is_top {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mxq_slice"} { return 1 }
  }
  return 0
}

# At the top the incremental mode of the global router did not end within 77 minutes on the flow's
# ECO stage (runs/mxq-route-13.rst). There the changed nets lose their wires and one global route
# routes the nets that have none, the other wires staying as they are, as in the top's second ECO
# round (mxq/eco2.tcl).
proc kit_global_route_wireless {nets} {
  foreach net $nets {
    if {[$net isDoNotTouch]} { utl::error FLW 807 "[$net getName] is held, but a cell on it changed" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 818 "[llength $nets] nets lose their wires and are routed again"
  global_route -congestion_iterations 30 -allow_congestion -verbose
}

# Every signal net that the level does not hold loses its wires, and must have a guide.
proc kit_unroute_guided {} {
  set cleared 0
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 819 "[llength $unguided] signal nets have no guide, such as [lrange $unguided 0 4]"
  }
  utl::info FLW 820 "$cleared signal nets lose their wires and are routed in detail along their guides"
}

# Nets that the level holds (dont_touch in the database), each with its pins, rule and wire. At the top
# these are the clock trunk, the slice tap nets, the clock delay nets and the nets between a
# south-edge port and its buffer; the slice has none.
proc kit_held_nets {} {
  set held [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} { lappend shapes $op {*}[$decoder getPoint] }
    }
    dict set held [$net getName] [list [lsort $pins] [expr {$rule eq "NULL" ? "-" : [$rule getName]}] $shapes]
  }
  return $held
}

proc kit_check_held {before step} {
  set after [kit_held_nets]
  set changed {}
  dict for {name value} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $value} { lappend changed $name }
  }
  if {[llength $changed] > 0} {
    utl::error FLW 808 "$step: [llength $changed] of [dict size $before] held nets changed, such as [lrange $changed 0 4]"
  }
  utl::info FLW 809 "$step: [dict size $before] held nets as frozen"
}

# Signal nets with a wire or via on any of the given layers (a via by its cut layer)
proc kit_nets_on_layers {layers} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getLowerLayer]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getLowerLayer]
      } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_RECT]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      if {[$layer getName] in $layers} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}
