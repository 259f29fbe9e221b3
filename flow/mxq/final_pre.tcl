# Before the top's final report: the supply rails of the bottom row beside the slices come off.
# The rows in the channels and at the ends of the slice row stay empty under placement
# blockages (macros.tcl), and the grid gives their bottom VSS rail, on the die's south edge, no
# via to the straps, which would reach below the die. Those rail pieces on M1 and M2 serve no
# cell and join nothing, nor do the port's shapes at their ends, and the flow's drop analysis
# stops on them (PSM-0069, VSS, in the final report after the ECO stage of mxq-route-8). The
# grid's other rails are untouched.

set block [ord::get_db_block]
set removed 0
set vss [$block findNet VSS]
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ni {M1 M2}} continue
    if {[$box yMin] >= 0} continue
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$bbox yMin] != 0} continue
      if {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax]} {
        utl::error FLW 990 "[$inst getName] stands on the south-edge rail at [$box xMin]"
      }
    }
    odb::dbSBox_destroy $box
    incr removed
  }
}
# and the port's shapes that the grid put where those rails meet the die's edge
foreach bterm [$vss getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] >= 0 || [[$box getTechLayer] getName] ni {M1 M2}} continue
      odb::dbBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 991 "south-edge VSS rail pieces and port shapes removed: $removed"
if {$removed == 0} { utl::error FLW 992 "no south-edge VSS rail piece found" }
