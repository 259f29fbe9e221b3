# The top with u_slice3 moved 5 um east, so that its channel is wider than the limit, clk and
# scan_in[0] moved to the west edge, and eng_row_slot[1] moved under slice 0, for
# check-floorplan-final-bad.
read_db $::env(OWN_IN)
set block [ord::get_db_block]
set slice [$block findInst u_slice3]
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
lassign [$slice getLocation] x y
$slice setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$slice setPlacementStatus $status
puts "moved u_slice3 east by 5 um"

foreach {name y} {clk 150.0 scan_in[0] 148.0} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer 0 [ord::microns_to_dbu $y] $height [expr {[ord::microns_to_dbu $y] + $width}]
  puts "moved $name to the west edge"
}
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
