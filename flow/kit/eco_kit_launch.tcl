# Last step of the top's kit-update ECO, after eco_kit_vt.tcl: setup by the launch registers, on
# the extracted wires of the ECO's detailed route, which it does not change.
# Reads 5_route.odb (the threshold-voltage step's) and KIT_SPEF (its wires); writes 5_4_kit_launch.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MXQ_FLOW)/common/vt_setup.tcl
read_routed_timing 5_route.odb $::env(KIT_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
timing_line "extracted"

# Setup by the launch register. setup_by_threshold gives SLVT to the cells after the launch alone,
# and in mxq-kit-eco-5 the worst path, the reset release from u_reset_clk.stable into u_slice3/rst_n
# at +4.3 ps against the ECO's 15 ps goal, was SLVT from there on. So on each path under the goal
# the launch register takes its SLVT twin, which keeps its footprint, and keeps it only if every
# hold check from its outputs stays 10 ps or more at both corners.
proc launch_by_threshold {goal hold_floor dont_use} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $goal
  set text [sta::redirect_string_end]
  set name ""
  foreach line [split $text "\n"] {
    # the register's name, then its kind on the next line
    if {[regexp {^Startpoint: (\S+)} $line -> name]} continue
    if {$name eq "" || ![string match "*flip-flop*" $line]} {
      set name ""
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { utl::error FLW 870 "no register $name at the start of a path of the timing report" }
    if {$inst in $swapped || [$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {![regexp {^(.*)_(L|R)$} [$master getName] -> base]} continue
    set twin [$db findMaster ${base}_SL]
    if {$twin eq "NULL"} continue
    set banned 0
    foreach pattern $dont_use {
      if {[string match $pattern ${base}_SL]} { set banned 1 }
    }
    if {$banned} continue
    set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    replace_cell $cell [$twin getName]
    set worst_hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} { set worst_hold [expr {min($worst_hold, $slack)}] }
    }
    if {$worst_hold < $hold_floor} {
      replace_cell $cell [$master getName]
      utl::info FLW 871 [format "%s keeps %s: its hold would fall to %.1f ps" $name [$master getName] $worst_hold]
      continue
    }
    utl::info FLW 872 [format "%s launches a path under %.0f ps and takes %s (hold from it %.1f ps)" \
      $name $goal [$twin getName] $worst_hold]
    lappend swapped $inst
  }
  return [llength $swapped]
}
set launched [launch_by_threshold 15.0 10.0 $::env(DONT_USE_CELLS)]
timing_line "launch registers ($launched to SLVT)"
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_4_kit_launch_setup.rpt
write_db $::env(RESULTS_DIR)/5_4_kit_launch.odb
