# After global placement: scan chains by location, then the store merges into their bands

source $::env(MXQ_FLOW)/common/scan_stitch.tcl

# Each store merge stands in a band of its own right above its slice, where its slice's store
# beat leaves the north face and its band's write data register feeds the L2 pins above. Left
# free, the placer spread the middle merges over three slices (runs/mxq-place-3.rst). Given the
# bands as regions, the global placer counted every blockage of the die inside each of them and
# diverged (runs/mxq-place-4.rst), so the bands are made here and each cell moves into its band
# from where the placer left it. Detailed placement then legalizes inside
# the bands and moves other cells out.
set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 8.1]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxq_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]

for {set k 0} {$k < [llength $slices]} {incr k} {
  # the band's sides on the site grid, inside the slice's span
  set box [[lindex $slices $k] getBBox]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set left [expr {$site * (([$box xMin] + $site - 1) / $site)}]
  set right [expr {$site * ([$box xMax] / $site)}]
  set region [odb::dbRegion_create $block merge_band_$k]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left [$box yMax] $right [expr {[$box yMax] + $band_height}]
  set group [odb::dbGroup_create $region merge_$k]
  # the netlist keeps the escaped brackets of the generate block in the names
  set prefix "g_merge\\\[$k\\\].u_store_merge/"
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set x [expr {min(max($x, $left), $right - [$master getWidth])}]
      set y [expr {min(max($y, [$box yMax]), [$box yMax] + $band_height - [$master getHeight])}]
      $inst setLocation $x $y
      incr count
    }
  }
  utl::info FLW 944 "merge_band_$k: $count cells of g_merge\[$k\].u_store_merge"
}
