# Top pins, by interface:
#   west edge, beside the north strip: clk, hclk, resets, AHB-Lite, the test controls and the
#     top's own scan chains
#   north edge: core queues in the west half, each slice's L2 data band and scan chains above
#     it, the other L2 pins between bands 1 and 2, where the sequencer is placed
#   south edge: engine commands shared out over the three channels between the slices, each
#     lane's data pins straight under their slice pins, and its valid, slot and ready pins in a
#     channel

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {FIRM LOCKED}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

proc bit_of {name} {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}

# slice spans, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxq_slice"} continue
  set box [$inst getBBox]
  lappend slices [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set slices [lsort -real -index 0 $slices]
set strip_bottom [lindex $slices 0 2]

# taps and row ends under the blockages beside the slices (macros.tcl), where no cell will stand;
# the lane strip under the slices keeps its own
set slice_box [[lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "mxq_slice" ? $inst : [continue]}}] 0] getBBox]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && ![string match PHY_EDGE* [$inst getName]]} continue
  if {[[$inst getBBox] yMax] > [$slice_box yMax] || [[$inst getBBox] yMin] < [$slice_box yMin]} continue
  odb::dbInst_destroy $inst
  incr removed
}
utl::info FLW 940 "$removed taps and row ends beside the slices removed"

# lane ports that wire straight to a slice pin
# Each stands on the die's south edge right under its slice pin, on the pin's layer and with its
# width. buffer_ports gives it a buffer in the lane strip, the rows between the die's edge and the
# slice, and the wire runs straight up to the slice pin.
set under 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  if {[[[$iterm getInst] getMaster] getName] ne "mxq_slice"} continue
  set box [$iterm getBBox]
  if {[$box yMin] != [[[$iterm getInst] getBBox] yMin]} continue
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + [$box yMax] - [$box yMin]}]
  $bpin setPlacementStatus FIRM
  incr under
}
utl::info FLW 941 "$under lane ports placed under their slice pins"

# scan chain ports
# A slice's chains (bits 4k to 4k+3) stand on the north edge above that slice, where the plan had
# them on the west edge. From there slice 3's ports are 420 um of wire away, and after the tree
# they missed the 600 ps functional budget by up to 94 ps (runs/mxq-cts-4.rst). The top's own
# chains 16 to 20 stay on the west edge with the test controls.
set west_scan [ports_matching $block {scan_en scan_mode}]
set slice_scan {{} {} {} {}}
foreach name [ports_matching $block {scan_in* scan_out*}] {
  set bit [bit_of $name]
  if {$bit < 16} {
    set band [expr {$bit / 4}]
    lset slice_scan $band [concat [lindex $slice_scan $band] [list $name]]
  } else {
    lappend west_scan $name
  }
}

# North-edge pins keep off the M5 straps, which run up to the die edge in the strip. Pins on a
# strap's tracks and beside them could not be reached, and 99 markers of the first detailed route
# stood there (runs/mxq-route-5.rst).
set excluded {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire yMax] < [$die yMax] - [ord::microns_to_dbu 1.0]} continue
      set low [format %.3f [expr {[ord::dbu_to_microns [$wire xMin]] - 0.15}]]
      set high [format %.3f [expr {[ord::dbu_to_microns [$wire xMax]] + 0.15}]]
      lappend excluded -exclude top:$low-$high
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $excluded]
utl::info FLW 948 "[expr {[llength $excluded] / 2}] M5 straps kept free of north-edge pins"

# west edge
set_io_pin_constraint -pin_names [concat [ports_matching $block {hclk rst_n hresetn ahb_*}] $west_scan] \
  -region left:[expr {$strip_bottom + 6}]-[expr {$die_uy - 2}]

# north edge
set_io_pin_constraint -pin_names [ports_matching $block {cq_*}] -region top:0-[expr {$die_ux / 2}]
for {set band 0} {$band < 4} {incr band} {
  set names {}
  foreach name [ports_matching $block {l2_req_wdata* l2_rsp_rdata*}] {
    if {[bit_of $name] / 128 == $band} { lappend names $name }
  }
  lassign [lindex $slices $band] left right
  set_io_pin_constraint -pin_names [concat $names [lindex $slice_scan $band]] -region top:$left-$right
}

# l2_rsp_valid and l2_rsp_id feed the sequencer's registered eng_row_ready and its credits in
# the cycle they arrive, so they stand above the sequencer as the first placement put it
set sequencer_x {}
foreach inst [$block getInsts] {
  if {[string match u_sequencer.* [$inst getName]]} {
    lappend sequencer_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  }
}
set sequencer_x [lindex [lsort -real $sequencer_x] [expr {[llength $sequencer_x] / 2}]]
set_io_pin_constraint -pin_names [ports_matching $block {l2_rsp_valid l2_rsp_id*}] \
  -region top:[expr {$sequencer_x - 10}]-[expr {$sequencer_x + 10}]
utl::info FLW 942 [format "l2_rsp_valid and l2_rsp_id above the sequencer at x %.1f" $sequencer_x]

set middle [expr {([lindex $slices 1 1] + [lindex $slices 2 0]) / 2}]

# clk enters on the west edge just above the slices, where the trunk starts east along them
# (doc/plan.rst, Clock insertion)
# On M4, since M6 carries a supply strap pair every 5.4 um there, and about 1 um above the slices.
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$strip_bottom + 1.0}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_matching $block {l2_active l2_req_valid l2_req_write l2_req_addr* l2_req_id* l2_req_credit l2_rsp_write l2_rsp_error}] \
  -region top:[expr {$middle - 60}]-[expr {$middle + 60}]

# south edge: engine commands over the three channels
set commands [lsort -dictionary [ports_matching $block {eng_active eng_cmd_* eng_done_*}]]
set share [expr {int(ceil([llength $commands] / 3.0))}]
for {set channel 0} {$channel < 3} {incr channel} {
  set left [lindex $slices $channel 1]
  set right [lindex $slices [expr {$channel + 1}] 0]
  set_io_pin_constraint -pin_names [lrange $commands [expr {$channel * $share}] [expr {($channel + 1) * $share - 1}]] \
    -region bottom:$left-$right
}

# south edge: each lane's valid, slot and ready pins, which the top's logic also reads or drives,
# in the channel beside their slice (lanes 0 and 1 in the channel between slices 0 and 1, lanes 2
# and 3 between slices 2 and 3). From there they climb the channel to the strip. Standing under
# their slice they had to cross it on M7, and global routing stepped them sideways over the slice,
# where the top has no horizontal layer (runs/mxq-route-1.rst, runs/mxq-route-2.rst).
set lane_width {eng_row_valid 1 eng_row_slot 5 eng_row_ready 2}
set lane_channel {0 0 2 2}
set shared_lane {{} {} {}}
foreach name [ports_matching $block {eng_row_valid* eng_row_slot* eng_row_ready*}] {
  regexp {^(\w+)} $name -> bus
  set channel [lindex $lane_channel [expr {[bit_of $name] / [dict get $lane_width $bus]}]]
  lset shared_lane $channel [concat [lindex $shared_lane $channel] [list $name]]
}
for {set channel 0} {$channel < 3} {incr channel} {
  if {![llength [lindex $shared_lane $channel]]} continue
  set left [lindex $slices $channel 1]
  set right [lindex $slices [expr {$channel + 1}] 0]
  set_io_pin_constraint -pin_names [lindex $shared_lane $channel] -region bottom:$left-$right
}
