# Routed nets held out of a detailed route, their shapes standing in as obstructions.
#
# The router reads every regular net's wire and writes it back, and it reads a wire at each
# layer's default width, not at the width of the rule that the wire's segments carry. With the
# clock trunk's wires copied before each ECO route and put back after it (mxq/trunk_keep.tcl), the
# router laid signals on the tracks beside the trunk's 0.160 um wires and over trunk pieces that it
# had moved (mxq-signoff-3, design review K17); with the trunk as a special net whose shapes were
# special wires, its checker stopped the route (DRT-0053), and it did so as well for a special net
# with no special wire, so a special net with cell pins is what it cannot take. So here, during the
# route, each held net has no pins, no wire and no rule, which the router passes over, and its
# shapes, decoded from its wire at their true widths (segments at the rule's width or tapered to
# the layer's, vias, patches), are obstructions on their layers, which the router keeps every
# signal clear of. Shapes on M1 and the M1-M2 cut layer, which lie on the held net's own cell
# pins, are left out; signals are routed from M2 up. After the route the obstructions go and each
# net gets back its pins, rule and wire (compared by trunk_signature of mxq/trunk_keep.tcl, which
# the caller sources).

# Shapes of a wire in database units: each as its layer and box
proc wire_shapes {wire} {
  # The decoder gives a patch's rectangle only through output arguments, which Tcl cannot pass, so
  # the patches are read from the encoded wire: a RECT operation (14 in its low five bits) holds
  # the first offset, and the three operations after it the others.
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  set net [$wire getNet]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set width 0
  set ruled 0
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      # a new path starts at the next point, on its own rule or the layer's width
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set ruled 0
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
      set ruled 1
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
      } else {
        lassign [$decoder getPoint] x y
        set ext [expr {$width / 2}]
      }
      if {[llength $last]} {
        lassign $last lx ly lext
        set half [expr {$width / 2}]
        if {$lx == $x} {
          set e0 [expr {$ly <= $y ? $lext : $ext}]
          set e1 [expr {$ly <= $y ? $ext : $lext}]
          lappend shapes [list $layer [expr {$x - $half}] [expr {min($ly, $y) - $e0}] [expr {$x + $half}] \
            [expr {max($ly, $y) + $e1}]]
        } elseif {$ly == $y} {
          set e0 [expr {$lx <= $x ? $lext : $ext}]
          set e1 [expr {$lx <= $x ? $ext : $lext}]
          lappend shapes [list $layer [expr {min($lx, $x) - $e0}] [expr {$y - $half}] [expr {max($lx, $x) + $e1}] \
            [expr {$y + $half}]]
        } else {
          utl::error FLW 828 "[$net getName]: a diagonal piece from ($lx $ly) to ($x $y)"
        }
      }
      set last [list $x $y $ext]
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {![llength $last]} { utl::error FLW 829 "[$net getName]: a via without a point" }
      lassign $last x y
      foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      # the path goes on from the via on its other layer, at the rule's width there if it has one
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      set width [$layer getWidth]
      if {$ruled && [$net getNonDefaultRule] ne "NULL"} {
        set rule [[$net getNonDefaultRule] getLayerRule $layer]
        if {$rule ne "NULL"} { set width [$rule getWidth] }
      }
      set last [list $x $y [expr {$width / 2}]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {![llength $rects]} { utl::error FLW 836 "[$net getName]: more patches decoded than encoded" }
      set rects [lassign $rects rect]
      lassign $rect dx0 dy0 dx1 dy1
      lassign $last x y
      lappend shapes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  if {[llength $rects]} { utl::error FLW 836 "[$net getName]: [llength $rects] encoded patches not decoded" }
  return $shapes
}

# The given nets held: each without its pins, wire and rule, out of the router's sight, and its
# shapes above M1 as obstructions. Returns the nets with their pins, copies of their wires, rules,
# hold marks and obstructions.
proc wires_hold {nets} {
  set block [ord::get_db_block]
  set held {}
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { utl::error FLW 831 "[$net getName] has no wire to hold" }
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      utl::error FLW 832 "[$net getName] is a special net or has ports, which this hold does not take"
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    set obstructions {}
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x0 y0 x1 y1
      if {[$layer getName] in {M1 V1}} continue
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    incr count [llength $obstructions]
    set signature [trunk_signature $wire]
    odb::dbWire_destroy $wire
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { $net setNonDefaultRule NULL }
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set pins [$net getITerms]
    foreach iterm $pins { $iterm disconnect }
    lappend held [list $net $copy $signature $rule $touch $pins $obstructions]
  }
  utl::info FLW 833 "[llength $held] nets held for the detailed route, $count of their shapes as obstructions"
  return $held
}

# The obstructions taken off, and each net given back its pins, rule, hold mark and wire
proc wires_release {held} {
  foreach item $held {
    lassign $item net copy signature rule touch pins obstructions
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    if {[$net getWire] ne "NULL"} { utl::error FLW 834 "[$net getName] got a wire in the route" }
    foreach iterm $pins { $iterm connect $net }
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
    $net setDoNotTouch $touch
    $copy attach $net
    if {[trunk_signature [$net getWire]] ne $signature} {
      utl::error FLW 835 "[$net getName]: the kept wire did not attach as kept"
    }
  }
  utl::info FLW 837 "[llength $held] held nets given back their pins and wires"
}
