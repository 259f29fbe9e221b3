# Tile store macros in two columns on the west and east edges of the slice.
# Their pins are on the left edge (M4), so the west column is mirrored and both face the
# centre, where the transpose stages and the north-to-south datapath are placed. By name
# order the first two macros (bank 0) go west and the last two (bank 1) east, each pair
# stacked and centred north to south.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} { utl::error FLW 921 "expected 4 fakeram_256x64, found [llength $macros]" }

set width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]

# M4 pins sit on a 0.048 um track pitch and rows on 0.27 um, so the column starts on a multiple of 2.16 um
set grid 2.16

# The upper macro's lowest pin (rd_out[0]) lies within M4 spacing of its bottom edge, so with
# the pair abutted no wire could leave it without a spacing error against the lower macro.
# One grid step between them clears it and keeps the upper macro's pins on the M4 tracks.
set gap $grid
set bottom [expr {$grid * round(($core_ly + $core_uy - 2 * $height - $gap) / 2 / $grid)}]
set top [expr {$bottom + $height + $gap}]
set west [expr {0.432 * ceil($core_lx / 0.432)}]
set east [expr {0.432 * floor(($core_ux - $width) / 0.432)}]

foreach inst $macros x [list $west $west $east $east] y [list $bottom $top $bottom $top] \
        orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}
