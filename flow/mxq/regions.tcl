# After global placement: scan chains by location, then the store merges into their bands

source $::env(MXQ_FLOW)/common/scan_stitch.tcl

# Each store merge stands in a band of its own right above its slice, where its slice's store
# beat leaves the north face and its band's write data register feeds the L2 pins above. Left
# free, the placer spread the middle merges over three slices (runs/mxq-place-3.rst). Given the
# bands as regions, the global placer counted every blockage of the die inside each of them and
# diverged (runs/mxq-place-4.rst), so the bands are made here and each cell moves into its band.
# Where the placer left them, the merges of slices 2 and 3 sat at the ends of their bands that face
# each other (merge 3 over 30 of its 125 um), and the global route overflowed there, where the 512
# store beat wires from the slice's read data pins met the 512 chain wires to the next merge
# (runs/mxq-route-10.rst, runs/mxq-route-11.rst). A merge is a slice of bits, so each cell now
# moves over the read data pin of the beat bit that it carries (bit j of store_beat, of the chains
# and of the L2 write data all stand over acc_rdata[j]), and the cells between take the mean of
# their neighbours on small nets. Detailed placement then legalizes inside the bands and moves
# other cells out.
set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 8.1]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxq_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]

# bit j of a beat (0 to 511) that a top net of the store path carries
proc beat_bit {name} {
  if {[regexp {^(store_beat|store_west|store_east)\\?\[(\d+)\\?\]$} $name -> bus index]} { return [expr {$index % 512}] }
  if {[regexp {^l2_req_wdata\\?\[(\d+)\\?\]$} $name -> index]} { return $index }
  return ""
}

for {set k 0} {$k < [llength $slices]} {incr k} {
  set slice [lindex $slices $k]
  set box [$slice getBBox]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set left [expr {$site * (([$box xMin] + $site - 1) / $site)}]
  set right [expr {$site * ([$box xMax] / $site)}]
  set region [odb::dbRegion_create $block merge_band_$k]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left [$box yMax] $right [expr {[$box yMax] + $band_height}]
  set group [odb::dbGroup_create $region merge_$k]

  # x of each read data pin of the slice, which carries bit j of the store beat
  set pin_x [dict create]
  foreach iterm [$slice getITerms] {
    if {[regexp {^acc_rdata\\?\[(\d+)\\?\]$} [[$iterm getMTerm] getName] -> j]} {
      set r [$iterm getBBox]
      dict set pin_x $j [expr {([$r xMin] + [$r xMax]) / 2}]
    }
  }
  set prefix "g_merge\\\[$k\\\].u_store_merge/"
  set members {}
  set target [dict create]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    lappend members $inst
    $group addInst $inst
    set xs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set j [beat_bit [$net getName]]
      if {$j ne "" && [dict exists $pin_x $j]} { lappend xs [dict get $pin_x $j] }
    }
    if {[llength $xs]} { dict set target $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] }
  }
  set direct [dict size $target]
  # the other cells take the mean of their neighbours on small nets inside the merge
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $members {
      if {[dict exists $target $inst]} continue
      set xs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set o [$other getInst]
          if {[dict exists $target $o]} { lappend xs [dict get $target $o] }
        }
      }
      if {[llength $xs]} { dict set target $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] }
    }
  }
  set moved 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    if {[dict exists $target $inst]} {
      set x [expr {round([dict get $target $inst] - [$master getWidth] / 2)}]
      incr moved
    }
    set x [expr {min(max($x, $left), $right - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMax]), [$box yMax] + $band_height - [$master getHeight])}]
    $inst setLocation $x $y
  }
  utl::info FLW 944 "merge_band_$k: [llength $members] cells of g_merge\[$k\].u_store_merge, $direct on store nets, $moved moved over their bits' pins"
}
