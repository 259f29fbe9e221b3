# Slice pins
# Every bus stands in bit order, bit 0 at the west, at a fixed pitch on the edge that faces the
# logic at its other end. The north edge takes the access side, the clock, reset, scan and the
# lane pins that the top also reads or drives. The south edge takes the rest of the engine lane,
# which the top's port buffers drive or read from the strip of rows under the slice. Pins sit on
# the M3 and M5 tracks, and the top finds them by query.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_ux [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_uy [ord::dbu_to_microns [[$block getDieArea] yMax]]
set middle [expr {$die_ux / 2}]

proc track_origin {block tech layer} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  return [list [ord::dbu_to_microns [lindex [$grid getGridX] 0]] [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]]
}

# the track at or just west of x
proc on_track {block tech layer x} {
  lassign [track_origin $block $tech $layer] origin pitch
  return [expr {$origin + $pitch * floor(($x - $origin) / $pitch + 1e-6)}]
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

proc place_row {names layer x pitch y} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# north edge: the access buses
# Write data on M3 and read data on M5, bit i of both at the same place, over the middle of the
# slice where the datapath stands. The clock takes the middle, between bits 255 and 256.
set pitch 0.144
set gap 0.576
set span [expr {511 * $pitch + $gap}]
set west_m3 [on_track $block $tech M3 [expr {$middle - $span / 2}]]
set west_m5 [on_track $block $tech M5 [expr {$middle - $span / 2}]]
set east_m3 [expr {$west_m3 + 256 * $pitch + $gap - $pitch}]
set east_m5 [expr {$west_m5 + 256 * $pitch + $gap - $pitch}]
set wdata [bits acc_wdata 512]
set rdata [bits acc_rdata 512]
place_row [lrange $wdata 0 255] M3 $west_m3 $pitch $die_uy
place_row [lrange $wdata 256 511] M3 $east_m3 $pitch $die_uy
place_row [lrange $rdata 0 255] M5 $west_m5 $pitch $die_uy
place_row [lrange $rdata 256 511] M5 $east_m5 $pitch $die_uy
place_pin -pin_name clk -layer M3 -location [list [on_track $block $tech M3 $middle] $die_uy] -force_to_die_boundary

# north edge: controls, west and east of the buses
set control_pitch 0.216
set west_controls [concat [bits acc_bank_op 3] acc_bank [bits acc_addr 8] acc_bank_stage \
  [bits acc_stage_op 2] acc_stage [bits acc_column 2]]
set east_controls [concat [bits eng_row_ready 2] eng_row_valid [bits eng_row_slot 5] rst_n \
  [bits slice_index 2] scan_en scan_mode [bits scan_in 4] [bits scan_out 4]]
set x [on_track $block $tech M3 [expr {$west_m3 - 1.0 - [llength $west_controls] * $control_pitch}]]
place_row $west_controls M3 $x $control_pitch $die_uy
set x [on_track $block $tech M3 [expr {$east_m3 + 256 * $pitch + 1.0}]]
place_row $east_controls M3 $x $control_pitch $die_uy

# south edge: the engine lane
# Write and read data interleave by bit, so that each byte of the lane meets its byte of the
# datapath. The lane's wires cross the top's strip on M3, where the top's M5 straps come down
# to the strip's rails through stacked vias. The slices stand 135.0 um apart in the top, 25 of
# the top's 5.4 um strap pitch, from x 5.184, and the macro placer moves every other slice
# 0.072 um east to put its pins on the tracks. Each strap pair (VSS, then VDD, 0.312 um in all)
# then stands at 0.456 + 5.4 j um from the west edge of slices 0 and 2, and at 0.384 + 5.4 j um
# from that of slices 1 and 3. A lane pin keeps 0.1 um clear of both.
set strap_first 0.384
set strap_pitch 5.4
set strap_width 0.384
set clearance 0.1
set lane_pitch 0.288
set lane {eng_row_write}
lappend lane {*}[bits eng_row_index 4]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend lane "eng_wdata\[$bit\]" "eng_rdata\[$bit\]"
}
lappend lane eng_rdata_valid

set slots {}
set x [on_track $block $tech M3 1.5]
while {$x < $die_ux - 1.5} {
  set offset [expr {fmod($x - $strap_first + $strap_pitch, $strap_pitch)}]
  if {$offset > $strap_width + $clearance && $offset < $strap_pitch - $clearance} {
    lappend slots $x
  }
  set x [expr {$x + $lane_pitch}]
}
if {[llength $slots] < [llength $lane]} {
  utl::error FLW 918 "[llength $slots] lane slots on the south edge for [llength $lane] pins"
}

# the run of slots whose middle is nearest the slice's middle
set first [expr {([llength $slots] - [llength $lane]) / 2}]
set best 1e9
for {set start 0} {$start + [llength $lane] <= [llength $slots]} {incr start} {
  set centre [expr {([lindex $slots $start] + [lindex $slots [expr {$start + [llength $lane] - 1}]]) / 2}]
  if {abs($centre - $middle) < $best} {
    set best [expr {abs($centre - $middle)}]
    set first $start
  }
}
foreach name $lane x [lrange $slots $first [expr {$first + [llength $lane] - 1}]] {
  place_pin -pin_name $name -layer M3 -location [list $x 0] -force_to_die_boundary
}
utl::info FLW 919 [format "lane pins from x %.3f to %.3f" [lindex $slots $first] [lindex $slots [expr {$first + [llength $lane] - 1}]]]

# A port with no position here would be left to the placer and move the slice's views.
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
