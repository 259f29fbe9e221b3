# Straps of the top's M8 and M9 grid at four times the floorplan's density: three more pairs in
# each 21.6 um pitch, at the same width and pair spacing, with a V7 array at each new crossing of
# an M8 strap with an M7 strap of its net and a V8 array at each new M8-M9 crossing. The vias are
# copies of the floorplan's arrays at those crossings.
#
# The floorplan's grid was sized for the top's own cells, but sign-off counts each slice at the
# power of its own run (35.0 mW, mxq_slice-final-5), so the grid carries 164 mW, and the drop rose
# from 1.47% to 5.37% on VDD (mxq-signoff-3). A trial of the sign-off's solver on mxq-final-5 read
# 2.53% with this grid, and 2.03% with three times the density and the bumps as 16 um pads
# (runs/mxq-final-6.rst). M8
# and M9 carry nothing but the grid (signals stay on M2 to M7), so adding the straps after routing
# moves no cell and no signal wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pitch [expr {round(21.6 * [$block getDbUnitsPerMicron])}]
set offsets [list [expr {$pitch / 4}] [expr {$pitch / 2}] [expr {3 * $pitch / 4}]]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps [dict create M7 {} M8 {} M9 {}]
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set bottom [[$via getBottomLayer] getName]
        if {$bottom in {M7 M8} && ![dict exists $vias $bottom]} { dict set vias $bottom $via }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $straps $layer]} {
        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set wire $swire
    }
  }
  foreach bottom {M7 M8} {
    if {![dict exists $vias $bottom]} { utl::error FLW 841 "$name has no $bottom via array to copy" }
  }

  # M8 runs east to west, M9 north to south; new M8 straps stay inside the M9 straps' span
  set m9_top [tcl::mathfunc::max {*}[lmap box [dict get $straps M9] { lindex $box 3 }]]
  set new_m8 {}
  set new_m9 {}
  foreach box [dict get $straps M8] {
    lassign $box x0 y0 x1 y1
    foreach offset $offsets {
      if {$y1 + $offset <= $m9_top} { lappend new_m8 [list $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]] }
    }
  }
  foreach box [dict get $straps M9] {
    lassign $box x0 y0 x1 y1
    foreach offset $offsets {
      if {$x1 + $offset <= [[$block getDieArea] xMax]} { lappend new_m9 [list [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1] }
    }
  }
  foreach box $new_m8 { odb::dbSBox_create $wire [$tech findLayer M8] {*}$box STRIPE }
  foreach box $new_m9 { odb::dbSBox_create $wire [$tech findLayer M9] {*}$box STRIPE }

  # a via array at each full crossing, where each strap spans the other's whole width
  set added [dict create M7 0 M8 0]
  foreach pair [list [list M7 [dict get $straps M7] $new_m8] \
      [list M8 [concat [dict get $straps M8] $new_m8] $new_m9] [list M8 $new_m8 [dict get $straps M9]]] {
    lassign $pair bottom lower upper
    set via [dict get $vias $bottom]
    foreach a $lower {
      lassign $a ax0 ay0 ax1 ay1
      foreach b $upper {
        lassign $b bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set y0 [expr {max($ay0, $by0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set full_x [expr {$x1 - $x0 == min($ax1 - $ax0, $bx1 - $bx0)}]
        set full_y [expr {$y1 - $y0 == min($ay1 - $ay0, $by1 - $by0)}]
        if {!$full_x || !$full_y} continue
        odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        dict incr added $bottom
      }
    }
  }
  utl::info FLW 842 "$name: [llength $new_m8] M8 and [llength $new_m9] M9 straps added, [dict get $added M7] V7 and [dict get $added M8] V8 arrays"
}
