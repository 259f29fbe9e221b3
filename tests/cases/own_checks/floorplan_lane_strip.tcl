# The top with one lane port a track east of its slice pin and the lowest VDD rail of the lane
# strip cut off the grid, for check-floorplan-final-bad.
read_db $::env(OWN_IN)
set block [ord::get_db_block]

set slice_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxq_slice"} continue
  set y [[$inst getBBox] yMin]
  if {$slice_bottom eq {} || $y < $slice_bottom} { set slice_bottom $y }
}
if {$slice_bottom eq {}} { utl::error FLW 984 "no mxq_slice at the top" }

# lane port
set pin [lindex [[$block findBTerm {eng_wdata[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set step [ord::microns_to_dbu 0.144]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x0 + $step}] $y0 [expr {$x1 + $step}] $y1
puts "moved eng_wdata\[5\] east by 0.144 um"

# strip rail
# The M2 to M3 vias on the rail go, so that neither the M2 rail nor the M1 rail under it has a
# stack to the straps.
set rail {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M2" || [$wire getWireShapeType] ne "FOLLOWPIN"} continue
    if {[$wire yMax] > $slice_bottom} continue
    if {$rail eq {} || [$wire yMin] < [$rail yMin]} { set rail $wire }
  }
}
if {$rail eq {}} { utl::error FLW 985 "no VDD rail under the slices" }
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia]} continue
    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
    if {[[$via getBottomLayer] getName] ne "M2"} continue
    if {[$wire yMax] < [$rail yMin] || [$wire yMin] > [$rail yMax] || [$wire xMax] < [$rail xMin] || [$wire xMin] > [$rail xMax]} continue
    odb::dbSBox_destroy $wire
    incr removed
  }
}
if {!$removed} { utl::error FLW 986 "no via on the VDD rail at y [ord::dbu_to_microns [$rail yMin]]" }
puts [format "removed %d vias from the VDD rail at y %.3f" $removed [ord::dbu_to_microns [expr {([$rail yMin] + [$rail yMax]) / 2}]]]

write_db $::env(OWN_OUT)
