# Clock trunk along the north strip, built before the tree builder runs below it.
# From the root beside the clk pin the trunk runs to the middle of the row of slices, splits
# to the midpoints of slices 0 and 1 and of slices 2 and 3, and splits again to two taps above
# each slice's clock pin, one for the slice alone and one for the top's own sinks nearest to it.
# Every tap is the same wire length and number of buffers from the root. The slice's own tree
# follows its pin, so cts.balance.tcl delays the taps after the tree is built until the top's
# registers and the slice's registers are clocked together.
set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::repeater_step 120.0

# The nets between a south-edge port and its buffer in the strip run straight up a channel or
# over a slice on M7. Later repairs keep off them, because a buffer that they put there could not
# be legalized below the strip.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] > 0 || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  incr held
}
utl::info FLW 960 "$held south-edge port nets kept from repair"

# no SRAM clock pin is taken off for the tree (cts_repair.tcl reads this list): the queue macros sit
# behind their clock gates, which are sinks of the register tree
set ::sram_clock_pins {}

proc centre_of {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc trunk_buffer {name x y input_net {master ""}} {
  if {$master eq ""} { set master $::buffer_master }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set half_width [expr {[ord::dbu_to_microns [$master getWidth]] / 2}]
  set site_x [expr {0.054 * round(($x - $half_width) / 0.054)}]
  set row_y [expr {0.27 * round($y / 0.27)}]
  $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_out"]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend ::trunk_nets $output_net
  return $output_net
}

# a run of buffers from x0 to x1 at height y, none further apart than the repeater step
proc trunk_run {name x0 x1 y input_net} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $::repeater_step)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [trunk_buffer "${name}_$step" $x $y $net]
  }
  return $net
}

# slices and their clock pins, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxq_slice"} { lappend slices $inst }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
if {[llength $slices] != 4} { utl::error FLW 961 "expected 4 mxq_slice, found [llength $slices]" }
set strip_bottom [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]]
set pin_x {}
foreach inst $slices {
  lappend pin_x [lindex [centre_of [[$inst findITerm clk] getBBox]] 0]
}

# the clock port's net keeps only the root buffer
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [centre_of [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
set sinks [$clock_net getITerms]
foreach iterm $sinks { $iterm disconnect }

# trunk
set ::trunk_nets {}
# above the merge bands (regions.tcl), which take no other cell
set trunk_y [expr {$strip_bottom + 12.0}]
set tap_y [expr {$strip_bottom + 9.0}]
set middle_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
# the root 2 um inside the edge that carries the pin
set die [$block getDieArea]
set root_x [expr {min(max($port_x, 2.0), [ord::dbu_to_microns [$die xMax]] - 2.0)}]
set root_y [expr {min(max($port_y, 2.0), [ord::dbu_to_microns [$die yMax]] - 2.0)}]
set root_net [trunk_buffer clock_trunk_root $root_x $root_y $clock_net]
set middle_net [trunk_run clock_trunk_middle $root_x $middle_x $trunk_y $root_net]
set west_net [trunk_buffer clock_trunk_west $west_x $trunk_y $middle_net]
set east_net [trunk_buffer clock_trunk_east $east_x $trunk_y $middle_net]
set tap_nets {}
set ::slice_tap_nets {}
for {set k 0} {$k < 4} {incr k} {
  set feed [expr {$k < 2 ? $west_net : $east_net}]
  lappend tap_nets [trunk_buffer clock_tap_$k [expr {[lindex $pin_x $k] + 2.0}] $tap_y $feed]
  lappend ::slice_tap_nets [trunk_buffer clock_slice_$k [expr {[lindex $pin_x $k] - 2.0}] $tap_y $feed]
}
set ::register_tap_nets $tap_nets
set ::slices $slices

# Double spacing on the trunk, and double width on M6 and M7, where the clock layer range (M6
# and M7 for nets that clock no register) keeps it along the strip. Below M6 the trunk only
# drops to its buffers' pins, and double width there broke the Rect Only rule (78 markers in
# runs/mxq-route-5.rst), so it keeps the minimum width.
create_ndr -name clock_trunk -width {M2:M3 0.018 M4:M5 0.024 M6:M7 0.064} \
  -spacing {M2:M3 0.036 M4:M5 0.048 M6:M7 0.064}
set rule [$block findNonDefaultRule clock_trunk]
foreach net $::trunk_nets {
  if {$net in $tap_nets || $net in $::slice_tap_nets} continue
  $net setNonDefaultRule $rule
  $net setDoNotTouch 1
}

# sinks: each slice's clock pin on its own tap, the top's registers and clock gates on the nearest
# register tap
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "mxq_slice"} {
    $iterm connect [lindex $::slice_tap_nets [lsearch -exact $slices $inst]]
    continue
  }
  lassign [$inst getLocation] x
  set x [ord::dbu_to_microns $x]
  set k 0
  for {set other 1} {$other < 4} {incr other} {
    if {abs($x - [lindex $pin_x $other]) < abs($x - [lindex $pin_x $k])} { set k $other }
  }
  $iterm connect [lindex $tap_nets $k]
}
foreach net $::slice_tap_nets {
  $net setNonDefaultRule $rule
  $net setDoNotTouch 1
}
foreach net $tap_nets {
  utl::info FLW 962 "[$net getName]: [llength [$net getITerms]] pins"
}

# The tree builder works below the taps only, or it would buffer the trunk again. Nets behind a
# clock gate get a tree only when they are listed, so every gate's output is listed too, and the
# host clock gets its own tree from its port.
set clock_nets {}
foreach net $tap_nets { lappend clock_nets [$net getName] }
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend clock_nets [$gated getName] }
}
lappend clock_nets [[[$block findBTerm hclk] getNet] getName]
utl::info FLW 963 "[llength $::trunk_nets] trunk buffers, tree below [llength $clock_nets] nets"
# The builder splits the net names at spaces and looks each up as it stands, escapes included.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -apply_ndr none]
