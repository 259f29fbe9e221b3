# After detailed routing of the top: the shared supply hook, then wires for the ports that meet a
# slice's pin by abutment.
#
# The lane ports on the south edge lie exactly on the slice pins that they serve, so the router
# leaves those nets without a wire: the shapes already touch. OpenDB counts a net as routed by
# abutment only when it joins block pins alone, so the flow's check that every net is routed fails
# on them (1,048 nets, after the detailed route of mxq-route-7). Each such net gets one wire on
# the pin's layer that covers exactly the shape that the port and the pin share, which adds no
# metal outside the slice's own pin.

source $::env(MXQ_FLOW)/common/connect.tcl

set block [ord::get_db_block]
set added 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] ne "R0"} { utl::error FLW 985 "[$inst getName]: block not in R0" }
  lassign [$inst getOrigin] ox oy
  set shared {}
  foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
    foreach bbox [$bpin getBoxes] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach g [$mpin getGeometry] {
          if {[$g getTechLayer] ne [$bbox getTechLayer]} continue
          set x0 [expr {max([$g xMin] + $ox, [$bbox xMin])}]
          set x1 [expr {min([$g xMax] + $ox, [$bbox xMax])}]
          set y0 [expr {max([$g yMin] + $oy, [$bbox yMin])}]
          set y1 [expr {min([$g yMax] + $oy, [$bbox yMax])}]
          if {$x1 > $x0 && $y1 > $y0} { set shared [list [$bbox getTechLayer] $x0 $y0 $x1 $y1] }
        }
      }
    }
  }
  if {$shared eq ""} continue
  lassign $shared layer x0 y0 x1 y1
  set width [$layer getWidth]
  # a path of the layer's width with its default end extension of half the width
  if {[$layer getDirection] eq "VERTICAL"} {
    if {$x1 - $x0 != $width || $y1 - $y0 < $width} {
      utl::error FLW 986 "[$net getName]: shared shape $x0 $y0 $x1 $y1 does not fit a wire of width $width"
    }
    set cx [expr {($x0 + $x1) / 2}]
    set points [list $cx [expr {$y0 + $width / 2}] $cx [expr {$y1 - $width / 2}]]
  } else {
    if {$y1 - $y0 != $width || $x1 - $x0 < $width} {
      utl::error FLW 986 "[$net getName]: shared shape $x0 $y0 $x1 $y1 does not fit a wire of width $width"
    }
    set cy [expr {($y0 + $y1) / 2}]
    set points [list [expr {$x0 + $width / 2}] $cy [expr {$x1 - $width / 2}] $cy]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [lindex $points 0] [lindex $points 1]
  $encoder addPoint [lindex $points 2] [lindex $points 3]
  $encoder end
  incr added
}
utl::info FLW 987 "wires for ports that abut a slice pin: $added"

# Name what is left unrouted, and keep the database for a look at it, before the flow stops.
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
  utl::warn FLW 988 "nets left unrouted: database kept as 5_2_route_unrouted.odb"
}
