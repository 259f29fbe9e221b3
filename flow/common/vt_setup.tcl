# Setup repair by threshold voltage alone, for a routed database: each cell keeps its footprint,
# pins and wires, so nothing is placed or routed again.
#
# On each path under the margin, every LVT or RVT logic cell after the launch takes its SLVT twin,
# unless the twin is on the dont-use list, the cell is held (dont_touch) or its output has less
# than hold_floor ps of hold slack. Flops keep their threshold voltage, since the kit update bans
# the SLVT scan flops. The paths are read from the timing report, since the path objects of this
# OpenROAD build crash on the top (Path::prevArc in getProperty of a path end). Returns the number of cells swapped and of
# swaps kept back by hold.
# worst setup and hold, total negative setup slack and slew misses, after a step
proc timing_line {step} {
  utl::info FLW 843 [format "%s: setup %.1f ps (%.1f ps in all), hold %.1f ps, %d slew misses" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
}

proc setup_by_threshold {margin passes hold_floor dont_use} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set held_back 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin \
      -format full -digits 4
    set text [sta::redirect_string_end]
    set batch {}
    set start ""
    foreach line [split $text "\n"] {
      if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set launched [expr {[$block findBTerm $start] ne "NULL"}]
        continue
      }
      if {[string match "*data arrival time*" $line]} { set start "" }
      if {$start eq "" || ![regexp {\s[\^v] (\S+)/(\S+) \((\S+)\)$} $line -> name pin_name cell]} continue
      if {!$launched} {
        if {$name eq $start} { set launched 1 }
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} { set inst [$block findInst $name] }
      if {$inst eq "NULL"} { utl::error FLW 845 "no instance $name on a path of the timing report" }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || $inst in $batch} continue
      if {![regexp {^(.*)_(L|R)$} [$master getName] -> base]} continue
      set twin ${base}_SL
      if {[$db findMaster $twin] eq "NULL"} continue
      set banned 0
      foreach pattern $dont_use {
        if {[string match $pattern $twin]} { set banned 1 }
      }
      if {$banned} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name/$pin_name]]
      if {$pin eq ""} { utl::error FLW 852 "no pin $name/$pin_name on a path of the timing report" }
      if {[get_property $pin slack_min] < $hold_floor} {
        incr held_back
        continue
      }
      lappend batch $inst
    }
    if {![llength $batch]} break
    foreach inst $batch {
      $inst swapMaster [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] {}]_SL]
    }
    incr swapped [llength $batch]
    timing_line "threshold voltage, pass $pass ([llength $batch] cells to SLVT)"
  }
  return [list $swapped $held_back]
}

# A routed database read for timing as the sign-off reads it: the extracted wires first, then the
# project's SDC with the tree built, so that each port budget's reference register
# (at_mean_arrival) is the one nearest the mean clock arrival on those wires, then the wires again.
# The flow's 5_route.sdc keeps the register that the tree stage chose: at the top in mxq-final-7
# its clock arrived 34 ps off the sign-off's at SS, and hold on the L2 response inputs read -24.2 ps
# there against the sign-off's -12.3 ps.
# A script given as after_read runs at the global level once the database is read, before the wires.
proc read_routed_timing {odb spef {after_read ""}} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  if {$after_read ne ""} { uplevel #0 [list source $after_read] }
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  set ::clock_tree_built 1
  read_sdc $::env(MXQ_SDC)
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

# Hold repair by threshold voltage alone, after setup_by_threshold: on each path under the hold
# target, the logic cell after the launch whose output has the most setup slack, if that is at
# least setup_floor ps, takes its slower twin (SLVT to LVT, LVT to RVT). One cell a path in each
# pass. Returns the number of cells swapped.
proc hold_by_threshold {target passes setup_floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $target \
      -format full -digits 4
    set text [sta::redirect_string_end]
    set batch {}
    set start ""
    set best ""
    foreach line [split $text "\n"] {
      if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set launched [expr {[$block findBTerm $start] ne "NULL"}]
        set best ""
        set best_slack $setup_floor
        continue
      }
      if {$start ne "" && [string match "*data arrival time*" $line]} {
        if {$best ne "" && $best ni $batch} { lappend batch $best }
        set start ""
        continue
      }
      if {$start eq "" || ![regexp {\s[\^v] (\S+)/(\S+) \((\S+)\)$} $line -> name pin_name cell]} continue
      if {!$launched} {
        if {$name eq $start} { set launched 1 }
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} { set inst [$block findInst $name] }
      if {$inst eq "NULL"} { utl::error FLW 907 "no instance $name on a path of the timing report" }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
      if {![regexp {^(.*)_(SL|L)$} [$master getName] -> base flavor]} continue
      set twin [expr {$flavor eq "SL" ? "${base}_L" : "${base}_R"}]
      if {[$db findMaster $twin] eq "NULL"} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name/$pin_name]]
      if {$pin eq ""} { utl::error FLW 908 "no pin $name/$pin_name on a path of the timing report" }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack > $best_slack} {
        set best $inst
        set best_slack $slack
      }
    }
    if {![llength $batch]} break
    foreach inst $batch {
      set name [[$inst getMaster] getName]
      $inst swapMaster [$db findMaster [expr {[string match *_SL $name] ? [regsub {_SL$} $name _L] : [regsub {_L$} $name _R]}]]
    }
    incr swapped [llength $batch]
    timing_line "threshold voltage for hold, pass $pass ([llength $batch] cells slower)"
  }
  return $swapped
}
