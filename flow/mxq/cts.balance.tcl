# Taps delayed after the tree, so that the slices' registers and the top's are clocked together
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# slice insertion at SS, midway between the shortest and longest clock path of its Liberty view
set slice_insertion ""
foreach library $::env(SLOW_LIB_FILES) {
  if {![string match *mxq_slice* [file tail $library]]} continue
  set text [read [set file [open $library]]]
  close $file
  set clock [string range $text [string first {pin("clk")} $text] end]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $kind]
    if {![regexp $pattern $clock -> time]} {
      utl::error FLW 970 "no $kind on clk in $library"
    }
    lappend times $time
  }
  set slice_insertion [expr {([lindex $times 0] + [lindex $times 1]) / 2e12}]
}
if {$slice_insertion eq ""} { utl::error FLW 971 "no slow Liberty view of mxq_slice in SLOW_LIB_FILES" }

# Clock groups: each slice, the register tree of each tap (the builder's clock_tap_k_out_regs, or
# the tap itself where it made none) and each clock gate. A group's root is the pin that a run of
# delay buffers goes ahead of. Each register belongs to the nearest group above it.
proc group_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [list gate:[$inst getName] [$inst findITerm CLK]] }
    if {[regexp {^clock_tap_\d_out_regs$} [$net getName]] || [regexp {^clock_tap_\d$} [$inst getName]]} {
      return [list tap:[$net getName] [$inst findITerm A]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# late SS arrival of each group: the mean over its registers, or a slice's pin plus its insertion
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
proc group_arrivals {} {
  upvar 1 slice_insertion slice_insertion
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums [dict create]
  set counts [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $edges [list clk slow rise]]} continue
    set time [dict get $edges [list clk slow rise]]
    set k [lsearch -exact $::slices $inst]
    if {$k >= 0} {
      set key slice:$k
      set time [expr {$time + $slice_insertion}]
      dict set ::roots $key [[[[lindex $::slice_tap_nets $k] getFirstOutput] getInst] findITerm A]
    } elseif {[[$inst getMaster] isBlock]} {
      continue
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set group [group_of $iterm]
      if {$group eq ""} { utl::error FLW 973 "no clock group above [$inst getName]" }
      lassign $group key root
      dict set ::roots $key $root
    }
    dict incr counts $key
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $time}]
  }
  set means [dict create]
  dict for {key count} $counts { dict set means $key [expr {[dict get $sums $key] / $count}] }
  set values [dict values $means]
  utl::info FLW 972 [format "%d clock groups, mean arrival %.1f to %.1f ps, worst hold %.1f ps" [dict size $means] \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  return $means
}

# a run of delay buffers ahead of a group's root pin
proc delay_ahead {root count} {
  if {$count <= 0} return
  set inst [$root getInst]
  set feed [$root getNet]
  # the trunk's nets are dont_touch, which bars new connections
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $root disconnect
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set first $feed
  set added {}
  for {set step 1} {$step <= $count} {incr step} {
    set number [incr ::delay_count([$inst getName])]
    set feed [trunk_buffer clock_delay_[incr ::delay_index] [expr {$x - 1.5 * $number}] $y $feed $::delay_master]
    lappend added $feed
  }
  $root connect $feed
  $first setDoNotTouch $held
  foreach net $added { $net setDoNotTouch 1 }
  incr ::delay_total $count
}

# Groups that arrive early get delay buffers until they are within 15 ps of the latest group.
# The groups could differ by more within the 100 ps of skew, but every scan chain crosses between
# them, and each ps between two groups is a ps of hold to repair on the chains. Two passes: the
# first with a buffer delay that errs long, so that no group overshoots, the second with each
# group's own measured delay a buffer.
set spread 15e-12
set ::roots [dict create]
set ::delay_total 0
set ::delay_index 0
set before [group_arrivals]
set target [expr {[tcl::mathfunc::max {*}[dict values $before]] - $spread}]
set added [dict create]
dict for {key time} $before {
  set count [expr {max(0, int(floor(($target - $time) / 30e-12)))}]
  delay_ahead [dict get $::roots $key] $count
  dict set added $key $count
}
set first [group_arrivals]
dict for {key time} $first {
  set count [dict get $added $key]
  set step [expr {$count > 0 ? ($time - [dict get $before $key]) / $count : 25e-12}]
  delay_ahead [dict get $::roots $key] [expr {int(round(($target - $time) / max($step, 10e-12)))}]
}
set after [group_arrivals]
utl::info FLW 974 "$::delay_total delay buffers ahead of the clock groups"
foreach key [lsort [dict keys $before]] {
  if {[string match gate:* $key]} continue
  utl::info FLW 975 [format "%s: %.1f ps before, %.1f ps after" $key [expr {[dict get $before $key] * 1e12}] \
    [expr {[dict get $after $key] * 1e12}]]
}
foreach {key time} [lrange [lsort -real -decreasing -stride 2 -index 1 $after] 0 9] {
  utl::info FLW 976 [format "late group %s: %.1f ps" $key [expr {$time * 1e12}]]
}

# Hold at the inputs
# A port's -min delay of 0 counts from the mean arrival at the early derate, while its register
# captures at the late one, and OpenSTA removes no common path through a reference pin. At FF
# that leaves an input that meets a register straight from its port buffer about 32 ps short,
# 42 ps with the hold margin (l2_rsp_rdata to the beat registers in mxq-cts-4). Four BUFx2 go
# behind each such port buffer here, in one step, since hold repair placed one buffer every few
# seconds on them and stopped at its buffer limit.
set ::hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set output [[$buffer findITerm Y] getNet]
  if {$output eq "NULL" || [$output isDoNotTouch]} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {![llength $sinks]} continue
  foreach iterm $sinks { $iterm disconnect }
  lassign [$buffer getLocation] x y
  set feed $output
  for {set step 1} {$step <= 4} {incr step} {
    set inst [odb::dbInst_create $block $::hold_master "input_hold_[incr delayed]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set feed [odb::dbNet_create $block "input_hold_${delayed}_out"]
    [$inst findITerm Y] connect $feed
  }
  foreach iterm $sinks { $iterm connect $feed }
}
utl::info FLW 977 "[expr {$delayed / 4}] inputs that meet registers straight from their port buffer, four hold buffers each"

# The steps of cts_repair.tcl, with the SRAM clock pins left out (the top's queue macros sit
# behind their clock gates) and hold repaired on its own. In mxq-cts-6 hold repair took TNS from
# -45 ns to -7.3 ns with 5,700 buffers and then placed 1,400 more without gain. It stops here at
# 11% of the instances in buffers, and the stage goes on with what is left instead of failing
# (RSZ-0060 is an error).
set ::clock_tree_built 1
read_sdc $::env(MXQ_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 11} message]} {
  utl::warn FLW 978 "hold repair stopped: $message"
}
source $::env(MXQ_FLOW)/common/vt_recover.tcl
detailed_placement
check_placement -verbose
source $::env(MXQ_FLOW)/common/connect.tcl
