# Slices in a row along the south edge, slice 0 at the west, over a strip of twelve rows that
# holds the lanes' port buffers, with equal channels between them. The queue macros stand in a
# row on the north edge at the west end, pins facing east to the dispatch logic.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# slices
# The slices stand 135.0 um apart, 25 of the M5 strap pitch of 5.4 um, so that the straps' via
# stacks in the lane strip fall at the same place under every slice, and the slice's lane pins
# keep clear of them (mxq_slice/pins.tcl counts on the first slice at x 5.184). The placer puts
# a block's pins on the tracks, a 0.144 um grid, so slices 1 and 3 land 0.072 um further east.
set channel 10.26
set strip_rows 12
set slices [instances_of $block mxq_slice]
if {[llength $slices] != 4} { utl::error FLW 931 "expected 4 mxq_slice, found [llength $slices]" }
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set row_width [expr {4 * $slice_width + 3 * $channel}]
set x [expr {0.216 * round(($die_ux - $row_width) / 2 / 0.216)}]
set phase [expr {fmod($slice_width + $channel, 5.4)}]
if {abs($x - 5.184) > 1e-6 || (abs($phase) > 1e-6 && abs($phase - 5.4) > 1e-6)} {
  utl::error FLW 932 [format "slices at x %.3f and %.3f um apart, where the lane pins need 5.184 and a multiple of 5.4" $x [expr {$slice_width + $channel}]]
}
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_ly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set slice_y [expr {$core_ly + $strip_rows * $row_height}]
foreach inst $slices {
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
  set placed [ord::dbu_to_microns [[$inst getBBox] xMin]]
  if {abs($placed - $x) > 0.073} {
    utl::error FLW 933 [format "%s placed at x %.3f, %.3f from the planned x" [$inst getName] $placed [expr {$placed - $x}]]
  }
  puts [format "slice %s at x %.3f (planned %.3f)" [$inst getName] $placed $x]
  set x [expr {$x + $slice_width + $channel}]
}

# No top cell stands beside the slices, above the lane strip. A cell in a channel or at an end
# could be reached only up the channel, but the placer and the repair put buffers there for nets
# that leave through another channel, and their wires then had to cross a slice below the strip
# (runs/mxq-place-3.rst). Blockages cover those rows, and pins.tcl takes out the taps and row
# ends that land under them. Removing the rows instead crashed the placement check, which
# expects rows from the core's bottom up (runs/mxq-place-7.rst).
set strip_bottom [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]]
set west 0.0
foreach inst [concat $slices [list {}]] {
  set east [expr {$inst eq {} ? $die_ux : [ord::dbu_to_microns [[$inst getBBox] xMin]]}]
  if {$east > $west} {
    odb::dbBlockage_create $block [ord::microns_to_dbu $west] [ord::microns_to_dbu $slice_y] [ord::microns_to_dbu $east] [ord::microns_to_dbu $strip_bottom]
  }
  if {$inst ne {}} { set west [ord::dbu_to_microns [[$inst getBBox] xMax]] }
}

# queue macros, 10.8 um apart so that each pin edge has room for its wiring
set queues [instances_of $block fakeregfile_64x64]
set queue_width [ord::dbu_to_microns [[[lindex $queues 0] getMaster] getWidth]]
set queue_height [ord::dbu_to_microns [[[lindex $queues 0] getMaster] getHeight]]
set y [expr {2.16 * floor(([ord::dbu_to_microns [[$block getCoreArea] yMax]] - $queue_height) / 2.16)}]
set x [expr {0.432 * round($die_ux / 20 / 0.432)}]
foreach inst $queues {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  puts [format "queue %s at (%.3f, %.3f)" [$inst getName] $x $y]
  set x [expr {$x + $queue_width + 10.8}]
}
