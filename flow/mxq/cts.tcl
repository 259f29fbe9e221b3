# Clock trunk from the clk pin on the west edge, built before the tree builder runs below it.
# From the root beside the pin the trunk runs east along the strip to the middle of the row of
# slices, splits there to the midpoints of slices 0 and 1 and of slices 2 and 3, and splits again
# to three taps for each slice: one above its clock pin for the slice alone, one beside it for the
# top's registers nearest to it and one among the top's clock gates nearest to it. Every tap is the
# same wire length and number of buffers from the root, so the four slices and the top's trees
# start together. cts.balance.tcl then delays each clock group until the slices' registers and the
# top's are clocked together.
set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::repeater_step 140.0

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
# behind their clock gates, which hang on the gate taps
set ::sram_clock_pins {}

proc centre_of {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

source [file join [file dirname [info script]] cts_groups.tcl]

proc trunk_buffer {name x y input_net {master ""}} {
  if {$master eq ""} { set master $::buffer_master }
  set output_net [place_buffer $name $master $x $y $input_net]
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

# slices (cts_groups.tcl) and their clock pins, west to east
set slices $::slices
if {[llength $slices] != 4} { utl::error FLW 961 "expected 4 mxq_slice, found [llength $slices]" }
set strip_bottom [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]]
set pin_x {}
foreach inst $slices {
  lappend pin_x [lindex [centre_of [[$inst findITerm clk] getBBox]] 0]
}

# Clock gates split by place
# A queue entry's registers lie along the datapath they feed, and the gate of one entry clocks 65
# to 98 of them over up to 250 um (70 of the 99 gates span more than 100 um after placement). The
# tree below such a gate then starts from one weak cell and crosses the whole span: the latest
# gated registers were clocked 675.7 ps after clk at SS on the placement estimate, 180 ps after
# the register taps, and balancing the other groups to them raised the insertion to 684.2 ps.
# Each gate's registers are therefore grouped in squares of GATE_BIN um, and every square but
# the one with the most registers gets a copy of the gate at the middle of its registers, with
# the same enable, test enable and clock. The original moves to the middle of its own square.
set ::gate_bin 45.0
set gate_copies 0
set gates_split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set bins [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set key [list [expr {int(floor([ord::dbu_to_microns $x] / $::gate_bin))}] \
      [expr {int(floor([ord::dbu_to_microns $y] / $::gate_bin))}]]
    dict lappend bins $key $iterm
  }
  if {[dict size $bins] < 2} continue
  set keys [lsort -command [list apply {{bins a b} {
    expr {[llength [dict get $bins $b]] - [llength [dict get $bins $a]]}
  }} $bins] [dict keys $bins]]
  incr gates_split
  set copy 0
  foreach key $keys {
    set pins [dict get $bins $key]
    set sx 0.0
    set sy 0.0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {0.054 * round([ord::dbu_to_microns [expr {round($sx / [llength $pins])}]] / 0.054)}]
    set cy [expr {0.27 * round([ord::dbu_to_microns [expr {round($sy / [llength $pins])}]] / 0.27)}]
    if {$copy == 0} {
      $inst setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
      incr copy
      continue
    }
    set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$copy"]
    incr copy
    incr gate_copies
    $gate setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
    $gate setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} continue
      [$gate findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set output [odb::dbNet_create $block "[$gated getName]_split$copy"]
    $output setSigType CLOCK
    [$gate findITerm GCLK] connect $output
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
utl::info FLW 965 "$gates_split clock gates split by place into $gate_copies further copies (squares of $::gate_bin um)"

# the clock port's net keeps only the root buffer
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [centre_of [[lindex [$clock_port getBPins] 0] getBBox]] port_x port_y
if {$port_x > 1.0} {
  utl::error FLW 964 [format "clk at (%.2f, %.2f) um is not on the west edge, which the trunk starts from" $port_x $port_y]
}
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
# the root 1.5 um inside the west edge, in the row of the pin
set root_x 1.5
set root_net [trunk_buffer clock_trunk_root $root_x $port_y $clock_net]
set middle_net [trunk_run clock_trunk_middle $root_x $middle_x $trunk_y $root_net]
set west_net [trunk_buffer clock_trunk_west $west_x $trunk_y $middle_net]
set east_net [trunk_buffer clock_trunk_east $east_x $trunk_y $middle_net]

# The top's sinks go to the quarter of the strip whose slice pin is nearest. A clock gate adds its
# own cell and tree below it, so the gates get a tap of their own, at the middle of their quarter's
# gates, which keeps them off the registers' trees. In mxq-cts-10 that clocked the latest gated
# registers 20 ps sooner than gates on the register taps.
proc quarter_of {iterm pin_x} {
  set x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
  set k 0
  for {set other 1} {$other < 4} {incr other} {
    if {abs($x - [lindex $pin_x $other]) < abs($x - [lindex $pin_x $k])} { set k $other }
  }
  return $k
}
set gate_x {{} {} {} {}}
set gate_y {{} {} {} {}}
foreach iterm $sinks {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set k [quarter_of $iterm $pin_x]
  lassign [[$iterm getInst] getLocation] x y
  lset gate_x $k [concat [lindex $gate_x $k] [ord::dbu_to_microns $x]]
  lset gate_y $k [concat [lindex $gate_y $k] [ord::dbu_to_microns $y]]
}
proc average {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set tap_nets {}
set gate_nets {}
set ::slice_tap_nets {}
for {set k 0} {$k < 4} {incr k} {
  set feed [expr {$k < 2 ? $west_net : $east_net}]
  lappend tap_nets [trunk_buffer clock_tap_$k [expr {[lindex $pin_x $k] + 2.0}] $tap_y $feed $::tap_master]
  lappend ::slice_tap_nets [trunk_buffer clock_slice_$k [expr {[lindex $pin_x $k] - 2.0}] $tap_y $feed $::tap_master]
  if {[llength [lindex $gate_x $k]]} {
    lappend gate_nets [trunk_buffer clock_gate_$k [average [lindex $gate_x $k]] [average [lindex $gate_y $k]] $feed $::tap_master]
  } else {
    lappend gate_nets ""
  }
}

# Non-default rule of the trunk: 0.160 um wide and 0.096 um apart on M6 and M7, where the clock
# layer range (M6 and M7 for nets that clock no register) keeps it along the strip. The deck bars
# an M6 or M7 width that is an even multiple of the 0.032 um minimum (M6.W.3, M7.W.3), and the
# technology LEF allows 0.032, 0.160, 0.288 and wider, so 0.160 (five times the minimum) is the
# narrowest width above the minimum that both accept. Wider than 0.033 um the LEF asks for
# 0.072 um of space. Below M6 the trunk only drops to its buffers' pins, and double width there
# broke the Rect Only rule (78 markers in runs/mxq-route-5.rst), so it keeps the minimum width.
create_ndr -name clock_trunk -width {M2:M3 0.018 M4:M5 0.024 M6:M7 0.160} \
  -spacing {M2:M3 0.036 M4:M5 0.048 M6:M7 0.096}
set rule [$block findNonDefaultRule clock_trunk]
foreach net $::trunk_nets {
  if {$net in $tap_nets || $net in $gate_nets || $net in $::slice_tap_nets} continue
  $net setNonDefaultRule $rule
  $net setDoNotTouch 1
}

# sinks: each slice's clock pin on its own tap, the top's registers on the nearest register tap and
# its clock gates on the nearest gate tap
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "mxq_slice"} {
    $iterm connect [lindex $::slice_tap_nets [lsearch -exact $slices $inst]]
    continue
  }
  set k [quarter_of $iterm $pin_x]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $gate_nets $k]
  } else {
    $iterm connect [lindex $tap_nets $k]
  }
}
foreach net $::slice_tap_nets {
  $net setNonDefaultRule $rule
  $net setDoNotTouch 1
}
foreach net [concat $tap_nets $gate_nets] {
  if {$net eq ""} continue
  utl::info FLW 962 "[$net getName]: [llength [$net getITerms]] pins"
}

# The tree builder works below the taps only, or it would buffer the trunk again. Nets behind a
# clock gate get a tree only when they are listed, so every gate's output is listed too, and the
# host clock gets its own tree from its port.
set clock_nets {}
foreach net [concat $tap_nets $gate_nets] {
  if {$net ne ""} { lappend clock_nets [$net getName] }
}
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
