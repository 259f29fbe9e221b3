# Trial of the kit-update ECO on a copy of a routed database: every banned instance replaced by
# its cell from replacements.txt (kit_update.py), a four-input AOI or OAI by its AO or OA cell and
# an inverter, then legalized and routed where it changed, as the ECO stage routes (eco.tcl). No
# timing repair.
#   KIT_IN, KIT_PLACED, KIT_OUT databases: the frozen copy, then legalized, then routed
#   KIT_REPLACEMENTS            banned cell, its replacement, the inverter or -, the pin map
#   KIT_FASTROUTE_TCL           the level's global routing layers (with MIN_ROUTING_LAYER and the rest)
#   KIT_FILL_CELLS, KIT_REPORT  fill masters, and the folder for the router's markers
set_thread_count 2
read_db $::env(KIT_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set replacements [dict create]
set file [open $::env(KIT_REPLACEMENTS)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line banned gate inverter pins
  set map [dict create]
  foreach pair [split $pins ,] { dict set map {*}[split $pair :] }
  dict set replacements $banned [list $gate $inverter $map]
}
close $file

remove_fillers
source $::env(KIT_FASTROUTE_TCL)
global_route -start_incremental

# replacements
set changed {}
set rerouted {}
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
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend rerouted [$iterm getNet] }
    }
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
    lappend rerouted $net
  }
  if {$inverter eq "-"} {
    [$inst findITerm [dict get $map Y]] connect $output
    lappend rerouted $output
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
  lappend rerouted $inner $output
}
dict for {key value} $count { utl::info FLW 803 "$key: $value" }
utl::info FLW 804 "[llength $changed] instances placed anew"

# legalize the changed cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend rerouted [$iterm getNet] }
  }
}

# The placed database, before any wire changes, serves the ECO checks when routing is cut short.
write_db $::env(KIT_PLACED)

# route what changed
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 805 "[llength $rerouted] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(KIT_REPORT)/trial_drc.rpt -droute_end_iter 10 -verbose 1

# fill and supplies
filler_placement $::env(KIT_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(KIT_OUT)
