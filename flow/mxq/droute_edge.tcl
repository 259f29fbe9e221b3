# Before detailed routing of the top: room for the wires that leave the slices' north pins.
#
# The slices' north pins are on M3 and M5, and the slices own M1 to M6 up to their edge. The top's
# M5 straps start 0.213 um above that edge, with their M2-M5 via stacks on the rows. A pin under
# or beside a strap then has 0.21 um to leave M5, and the router jogged onto M4 or M6 at the
# edge, where the M6 track overlaps the slice's obstruction by 4 nm: 72 of the 246 markers left
# by the detailed route of mxq-route-5 lie there (13 M6 shorts against a slice, M5 spacing and
# end-of-line spacing to the straps, M3 and M4 spacing at the edge).
#
# Each M5 strap that stands within MARGIN of such a pin starts TRIM above the slice's edge
# instead, and its vias below that go too. The wire then runs north on M5 beside the pin and
# jogs clear of the slice. The straps keep their other connections; the rows in the band are fed
# by the straps that stay and by the rails.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {round(0.25 * $dbu)}]
set trim [expr {round(1.26 * $dbu)}]
set m5 [$tech findLayer M5]

# north pins of every slice, as x ranges in the top, on M3 and M5
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxq_slice"} continue
  if {[$inst getOrient] ne "R0"} { utl::error FLW 980 "[$inst getName]: slice not in R0" }
  set top [[$inst getBBox] yMax]
  set ranges {}
  lassign [$inst getOrigin] ox oy
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ni {M3 M5}} continue
        if {[$box yMax] + $oy != $top} continue
        lappend ranges [list [expr {[$box xMin] + $ox}] [expr {[$box xMax] + $ox}]]
      }
    }
  }
  if {[llength $ranges] == 0} { utl::error FLW 981 "[$inst getName]: no north pins found" }
  lappend edges [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax] $top $ranges]
}

set trimmed 0
set vias 0
set pieces 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    set cut {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      foreach edge $edges {
        lassign $edge name x0 x1 top ranges
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        if {[$box yMin] < $top || [$box yMin] >= $top + $trim} continue
        set near 0
        foreach range $ranges {
          lassign $range p0 p1
          if {$p1 > [$box xMin] - $margin && $p0 < [$box xMax] + $margin} { set near 1; break }
        }
        if {$near} { lappend cut [list $box [expr {$top + $trim}]] }
      }
    }
    foreach item $cut {
      lassign $item box y
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set type [$box getWireShapeType]
      set y0 [$box yMin]
      # The vias of this strap's stacks inside the band go, with the M3 and M4 pieces at their
      # centres. The M1-M2 via arrays that run the length of the rails belong to the same special
      # wire and cross the strap, but they are the rails' own and stay: taking them out left two
      # rails of each supply in the band without a connection (design review K15).
      set centres [dict create]
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via getWireShapeType] eq "FOLLOWPIN"} continue
        if {[$via xMin] < $x1 && [$via xMax] > $x0 && [$via yMax] > $y0 && [$via yMin] < $y} {
          dict set centres [expr {[$via xMin] + [$via xMax]}],[expr {[$via yMin] + [$via yMax]}] 1
          odb::dbSBox_destroy $via
          incr vias
        }
      }
      foreach piece [$swire getWires] {
        if {[$piece isVia] || [[$piece getTechLayer] getName] ni {M3 M4}} continue
        if {[dict exists $centres [expr {[$piece xMin] + [$piece xMax]}],[expr {[$piece yMin] + [$piece yMax]}]]} {
          odb::dbSBox_destroy $piece
          incr pieces
        }
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m5 $x0 $y $x1 $y1 $type
      incr trimmed
    }
  }
}
utl::info FLW 982 "M5 straps trimmed at the slices' north edges: $trimmed, vias removed: $vias, stack pieces removed: $pieces"
if {$trimmed == 0} { utl::error FLW 983 "no M5 strap found beside a slice's north pin" }

# The trunk's wide rule, taken off for global routing (grt_pre.tcl), goes back on its nets.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { utl::error FLW 947 "no clock_trunk rule in the database" }
set trunk 0
foreach net [$block getNets] {
  if {[string match clock_trunk_*_out [$net getName]]} {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
if {$trunk == 0} { utl::error FLW 946 "no trunk net to put the wide rule back on" }
utl::info FLW 945 "wide rule back on $trunk trunk nets"

# Signals stay on M2 to M7. Global routing ranges up to M8 with no capacity there (fastroute.tcl),
# and detailed routing, left to that range, put pieces of 556 nets on M8 (runs/mxq-final-1.rst).
# The router takes its range from set_routing_layers (its own layer options are deprecated).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
