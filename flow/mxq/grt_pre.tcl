# Before global routing of the top
#
# The net from each slice tap to its slice's clk pin is a clock net that clocks no register of the
# top, so the global router held it to the clock range, M6 and M7. The pin stands on M3 at the
# slice's north edge, under the slice's own M4 to M6, and the gcell at the pin then had no
# capacity for it: the first global route of mxq-cts-11 reported an overflow of 300 there on
# slice 0 and was still iterating after 11 rounds. The net is 11 um long, so it is routed as a
# signal, on the signal layers, and without the trunk's wide rule.
set block [ord::get_db_block]
for {set k 0} {$k < 4} {incr k} {
  set net [$block findNet clock_slice_${k}_out]
  if {$net eq "NULL"} { utl::error FLW 958 "no net clock_slice_${k}_out from the tree" }
  $net setSigType SIGNAL
  $net setNonDefaultRule NULL
}
utl::info FLW 957 "the four slice tap nets routed as signals"

# The trunk's wide rule (0.160 um, cts.tcl) costs three tracks of one layer in every gcell it
# crosses, and the global router marks a gcell where no single layer has them with a usage of 300.
# With the rule on, the trunk from the middle buffers wandered north over the logic through five
# such gcells and left an overflow of 1,385 of the 1,484 after ten rounds (mxq-route-9). The rule
# is therefore taken off for global routing and put back on the same nets before detailed routing
# (droute_edge.tcl), where the router widens the wire inside its guides. The estimates of this stage
# take each layer's own resistance, not the rule's, in either case.
set trunk 0
foreach net [$block getNets] {
  if {![string match clock_trunk_*_out [$net getName]]} continue
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr trunk
}
if {$trunk == 0} { utl::error FLW 956 "no trunk net with the wide rule" }
utl::info FLW 955 "$trunk trunk nets without their wide rule for global routing"

# The slice's abstract obstructs each layer only over the span of its own shapes there, which on
# M6 stops 1.08 um inside the slice's west and east sides, where its M6 supply pins begin and end.
# Both rounds of the top's ECO route ran M6 wires into that strip and left one short each against
# the west end of slice 2's VDD pin (mxq-final-2). Every layer that the abstract obstructs is
# therefore blocked over the slice's full width, in the strips at either side of its obstruction;
# no slice pin stands in them.
set side_strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "mxq_slice"} continue
  if {[$inst getOrient] ne "R0"} { utl::error FLW 938 "[$inst getName]: slice not in R0" }
  lassign [$inst getOrigin] ox oy
  set outline [$inst getBBox]
  set span [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set x0 [expr {[$box xMin] + $ox}]
    set x1 [expr {[$box xMax] + $ox}]
    if {[dict exists $span $name]} {
      lassign [dict get $span $name] l0 l1 unused
      set x0 [expr {min($x0, $l0)}]
      set x1 [expr {max($x1, $l1)}]
    }
    dict set span $name [list $x0 $x1 $layer]
  }
  dict for {name range} $span {
    lassign $range x0 x1 layer
    foreach strip [list [list [$outline xMin] $x0] [list $x1 [$outline xMax]]] {
      lassign $strip s0 s1
      if {$s1 <= $s0} continue
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            if {[$box xMin] + $ox < $s1 && [$box xMax] + $ox > $s0} {
              utl::error FLW 937 "[$inst getName]: pin [$mterm getName] on $name stands in the strip beside the obstruction"
            }
          }
        }
      }
      odb::dbObstruction_create $block $layer $s0 [$outline yMin] $s1 [$outline yMax]
      incr side_strips
    }
  }
}
if {$side_strips == 0} { utl::info FLW 927 "no slice obstruction stops short of the slice's sides" }
utl::info FLW 928 "$side_strips strips beside the slices' obstructions blocked"

# scan hold chains (hold_scan.tcl)
source $::env(MXQ_FLOW)/mxq/hold_scan.tcl
