# Clock groups of clk and the delay buffers ahead of them, for cts.balance.tcl and cts_rebalance.tcl.
# A group is a slice, the register tree of a register tap (the builder's clock_tap_k_out_regs, or
# the tap itself where it made none) or the sinks behind one clock gate, the queue macros among
# them. Its root is the pin that a run of delay buffers goes ahead of.
source /opt/signoff/sdc.tcl
set ::slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "mxq_slice"} { lappend ::slices $inst }
}
set ::slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $::slices]
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {![info exists ::delay_total]} { set ::delay_total 0 }
if {![info exists ::delay_index]} {
  set ::delay_index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> number]} { set ::delay_index [expr {max($::delay_index, $number)}] }
  }
}

# The slice's own insertion at a corner, shortest and longest clock path of its Liberty view.
# Flat timing applies the SDC's 5% late cell derate inside the slice too, and the view leaves it
# out, so the paths are derated here.
set ::slice_derate 1.05
proc slice_insertion {libraries} {
  foreach library $libraries {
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
      lappend times [expr {$time * 1e-12 * $::slice_derate}]
    }
    return $times
  }
  utl::error FLW 971 "no Liberty view of mxq_slice in $libraries"
}
set ::slice_insertion [dict create slow [slice_insertion $::env(SLOW_LIB_FILES)] fast [slice_insertion $::env(FAST_LIB_FILES)]]

proc group_of {iterm} {
  set inst [$iterm getInst]
  set k [lsearch -exact $::slices $inst]
  if {$k >= 0} {
    return [list slice:$k [[[ord::get_db_block] findInst clock_slice_$k] findITerm A]]
  }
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

# Registers' clock pins and every clock pin of a macro. The timer counts a pin as a register's
# only when an output is timed from it, so the queue macros' write clocks (wclk) are added from the
# macros' pins that the clock reaches.
proc clock_sinks {} {
  set pins [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || $inst in $::slices} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[sta::is_clock $pin] && $pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}

# Late arrival of rising clk at each group's sinks at a corner, as {group {earliest latest sinks}},
# with a slice counted through its own insertion. The groups' roots go to ::group_roots.
proc clock_groups {{corner slow}} {
  sta::arrivals_invalid
  sta::find_timing_cmd 1
  set ::group_roots [dict create]
  set groups [dict create]
  lassign [dict get $::slice_insertion $corner] slice_early slice_late
  foreach pin [clock_sinks] {
    set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    if {![dict exists $edges [list clk $corner rise]]} continue
    set time [dict get $edges [list clk $corner rise]]
    set group [group_of [sta::sta_to_db_pin $pin]]
    if {$group eq ""} { utl::error FLW 973 "no clock group above [sta::get_full_name $pin]" }
    lassign $group key root
    dict set ::group_roots $key $root
    if {[string match slice:* $key]} {
      set early [expr {$time + $slice_early}]
      set late [expr {$time + $slice_late}]
    } else {
      set early $time
      set late $time
    }
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] low high count
      dict set groups $key [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
    } else {
      dict set groups $key [list $early $late 1]
    }
  }
  return $groups
}

proc midpoint {range} {
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
}

# earliest and latest sink over all groups
proc window {groups} {
  set low 1
  set high -1
  dict for {key range} $groups {
    set low [expr {min($low, [lindex $range 0])}]
    set high [expr {max($high, [lindex $range 1])}]
  }
  return [list $low $high]
}

# delay buffers in the run ahead of a root pin
proc delays_ahead {root} {
  set count 0
  set net [$root getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} break
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

# Every group's midpoint goes to the earliest common midpoint that the groups' delay buffers
# allow. A buffer that goes in ahead of a clock gate takes the gate's load off the tree above it,
# and the other gates on that tree then arrive a few ps sooner, so the groups are measured again
# after each pass until none moves. A chained BUFx4 adds about 27 ps at SS.
proc balance_groups {label parasitics {edit_start {}} {edit_end {}}} {
  set step 27e-12
  for {set pass 1} {$pass <= 5} {incr pass} {
    estimate_parasitics $parasitics
    set groups [clock_groups]
    if {$pass == 1} { report_clock_groups $groups "$label, before" }
    set target -1
    dict for {key range} $groups {
      set floor [expr {[midpoint $range] - $step * [delays_ahead [dict get $::group_roots $key]]}]
      set target [expr {max($target, $floor)}]
    }
    set moves {}
    dict for {key range} $groups {
      # within 0.6 of a buffer a group stays, or it would swing about the target
      set gap [expr {($target - [midpoint $range]) / $step}]
      if {abs($gap) < 0.6} continue
      lappend moves [dict get $::group_roots $key] [expr {int(round($gap))}]
    }
    utl::info FLW 980 "$label, pass $pass: [expr {[llength $moves] / 2}] clock groups moved toward [ps $target] ps"
    if {![llength $moves]} break
    {*}$edit_start
    foreach {root count} $moves { delay_ahead $root $count }
    {*}$edit_end
  }

  # The last buffer of each run then takes the size, of seven, that brings its group nearest the
  # target, for the part of a buffer that is left over. The sizes move a group by up to about 10 ps,
  # and not in their order of drive, so each is tried on every group at once.
  set last {}
  dict for {key root} $::group_roots {
    set driver [[$root getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} continue
    dict set last $key [$driver getInst]
  }
  set best [dict create]
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    dict for {key inst} $last { $inst swapMaster $master }
    estimate_parasitics $parasitics
    set groups [clock_groups]
    dict for {key inst} $last {
      set miss [expr {abs($target - [midpoint [dict get $groups $key]])}]
      if {![dict exists $best $key] || $miss < [lindex [dict get $best $key] 1]} {
        dict set best $key [list $master $miss]
      }
    }
  }
  {*}$edit_start
  dict for {key inst} $last { $inst swapMaster [lindex [dict get $best $key] 0] }
  {*}$edit_end
  utl::info FLW 982 "$label: [dict size $last] delay buffers sized"
  estimate_parasitics $parasitics
  set groups [clock_groups]
  report_clock_groups $groups "$label, after"
  return $groups
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc report_clock_groups {groups label} {
  lassign [window $groups] low high
  utl::info FLW 972 "$label: [dict size $groups] clock groups, sinks from [ps $low] to [ps $high] ps, skew [ps [expr {$high - $low}]] ps"
  foreach key [lsort [dict keys $groups]] {
    if {[string match gate:* $key]} continue
    lassign [dict get $groups $key] early late count
    utl::info FLW 975 "$label $key: [ps $early] to [ps $late] ps ($count sinks)"
  }
  set spread {}
  dict for {key range} $groups { lappend spread [list $key [ps [lindex $range 0]] [ps [lindex $range 1]]] }
  foreach entry [lrange [lsort -real -decreasing -index 2 $spread] 0 4] {
    utl::info FLW 976 "$label late group [lindex $entry 0]: [lindex $entry 1] to [lindex $entry 2] ps"
  }
  foreach entry [lrange [lsort -real -increasing -index 1 $spread] 0 4] {
    utl::info FLW 976 "$label early group [lindex $entry 0]: [lindex $entry 1] to [lindex $entry 2] ps"
  }
}

proc place_buffer {name master x y input_net} {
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
  return $output_net
}

# a run of delay buffers ahead of a group's root pin, or fewer of those already there
proc delay_ahead {root count} {
  if {$count == 0} return
  set inst [$root getInst]
  if {$count < 0} {
    for {set step 0} {$step > $count} {incr step -1} {
      set driver [[$root getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} return
      set buffer [$driver getInst]
      set feed [[$buffer findITerm A] getNet]
      set held [$feed isDoNotTouch]
      $feed setDoNotTouch 0
      set old [$root getNet]
      $old setDoNotTouch 0
      $root disconnect
      $root connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      $feed setDoNotTouch $held
      incr ::delay_total -1
    }
    return
  }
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
    set feed [place_buffer clock_delay_[incr ::delay_index] $::delay_master [expr {$x - 1.5 * $number}] $y $feed]
    lappend added $feed
  }
  $root connect $feed
  $first setDoNotTouch $held
  foreach net $added { $net setDoNotTouch 1 }
  incr ::delay_total $count
}
