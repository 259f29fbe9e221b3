# The top with u_slice3 moved 5 um east, so that its channel is wider than the limit, and down onto
# the south edge, off the lane strip, clk moved to the north edge, scan_in[0] to the west edge, and
# eng_row_slot[1] moved under slice 0, for check-floorplan-final-bad.
read_db $::env(OWN_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set slice [$block findInst u_slice3]
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
lassign [$slice getLocation] x y
$slice setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] [$die yMin]
$slice setPlacementStatus $status
puts "moved u_slice3 east by 5 um and onto the south edge"

# A pin turns with the edge: its depth into the die becomes its extent along the new edge.
proc move_pin {block name edge at} {
  set die [$block getDieArea]
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set along [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
  set depth [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
  set at [ord::microns_to_dbu $at]
  odb::dbBox_destroy $box
  if {$edge eq "north"} {
    odb::dbBox_create $pin $layer $at [expr {[$die yMax] - $depth}] [expr {$at + $along}] [$die yMax]
  } else {
    odb::dbBox_create $pin $layer [$die xMin] $at [expr {[$die xMin] + $depth}] [expr {$at + $along}]
  }
  puts "moved $name to the $edge edge"
}
move_pin $block clk north 270.0
move_pin $block {scan_in[0]} west 148.0

set pin [lindex [[$block findBTerm {eng_row_slot[1]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [ord::microns_to_dbu 59.456]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
puts "moved eng_row_slot\[1\] under slice 0"

write_db $::env(OWN_OUT)
