# Writes flow/mxq_slice/pins.tcl, the slice's frozen pin table, from a placed slice database.
# openroad -exit flow/scripts/slice_pin_table.tcl with MXQ_ODB (the placed database) and MXQ_OUT set.
# The table in the repository was written so from run mxq_slice-place-3. A slice placed from the
# table gives the same table back, but for the M3 pins of the south edge, whose centres come out at
# y 0.019 where the table has 0.018: place_pin -force_to_die_boundary puts both on the edge.

read_db $::env(MXQ_ODB)
set block [ord::get_db_block]
set die_uy [[$block getDieArea] yMax]

# one entry a port: name, layer and the centre of its pin, by edge
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { utl::error FLW 916 "[$bterm getName] has no pin" }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set entry [format "  %s %s %s %s" [$bterm getName] [[$box getTechLayer] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[$box yMin] == 0} {
    lappend south [list [$bterm getName] $entry]
  } elseif {[$box yMax] == $die_uy} {
    lappend north [list [$bterm getName] $entry]
  } else {
    utl::error FLW 917 "[$bterm getName] is on neither the north nor the south edge"
  }
}

set out [open $::env(MXQ_OUT) w]
puts $out {# Slice pins
# The first placement put the pins with place_pins under these rules: the access side, clock,
# reset, scan and the lane pins that the top also reads or drives (eng_row_ready, eng_row_valid,
# eng_row_slot) on the north edge, facing the top's registers above the slice, the rest of the
# engine lane on the south edge, where each pin meets the block's own engine pin, and the clock
# in the middle of the north edge, under the top's trunk.
# The top is placed and routed on that slice's views, so every pin is now fixed where it stood
# then. The positions below were written by write_pin_placement in run mxq_slice-place-3.

set block [ord::get_db_block]

proc place_pin_list {positions} {
  foreach {name layer x y} $positions {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}
}
foreach {edge entries} [list south $south north $north] {
  puts $out "# $edge edge"
  puts $out "place_pin_list \{"
  foreach entry [lsort -index 0 $entries] { puts $out [lindex $entry 1] }
  puts $out "\}\n"
}
puts -nonewline $out {# A port with no position here would be left to the placer and move the slice's views.
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend loose [$bterm getName] }
}
if {[llength $loose]} { utl::error FLW 915 "[llength $loose] slice ports without a fixed position: [lrange $loose 0 4]" }
}
close $out
