# Timing view of the routed block at one corner (MXQ_VIEW_CORNER), and its abstract LEF.
# With several corners loaded every view would get the slow clock-to-output, so each corner
# has a session of its own. The SDC is read without its driving cells, which
# write_timing_model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(MXQ_VIEW_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
# CI writes early views from the placed database into a folder of its own (MXQ_VIEW_DB, MXQ_VIEW_DIR);
# without a SPEF the parasitics are estimated from placement.
set view_db [expr {[info exists ::env(MXQ_VIEW_DB)] ? $::env(MXQ_VIEW_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set view_dir [expr {[info exists ::env(MXQ_VIEW_DIR)] ? $::env(MXQ_VIEW_DIR) : $::env(RESULTS_DIR)}]
read_db $view_db

set source [open $::env(MXQ_SDC)]
set sdc_file $::env(OBJECTS_DIR)/abstract_$corner.sdc
set copy [open $sdc_file w]
set sdc_text [read $source]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell *" $line]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(MXQ_VIEW_DB)]} {
  source $::env(MXQ_FLOW)/common/rc.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
# With MXQ_VIEW_SLEWS (input slews in ps), slew_tables.py's inputs go to MXQ_VIEW_SLEW_DIR, and no
# view to view_dir: the frame, the view as written above, and each data input's setup and hold
# constraints at each slew, from the session's own checks. write_timing_model prices every path at
# no derate, so that its setup constraints left out the late data and early clock derates: at SS,
# with the SDC's 5% either way and 127 ps on acc_wdata[116], 19.5 ps against 38.1 ps by
# report_checks (194.9 ps of data to beat_q[116] against 175.7 ps of clock). Here each input is
# launched at the clock's edge with no uncertainty, so that a setup constraint is the period less
# the input's worst setup slack and a hold constraint the input's worst hold slack negated, for a
# rising and a falling input each.
if {[info exists ::env(MXQ_VIEW_SLEWS)]} {
  set name $::env(MXQ_VIEW_SLEW_DIR)/$::env(DESIGN_NAME)_$corner
  file mkdir $::env(MXQ_VIEW_SLEW_DIR)
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner ${name}_frame.lib
  set data_inputs [all_inputs -no_clocks]
  set clocks [all_clocks]
  if {[llength $clocks] != 1} { utl::error FLW 863 "the slew tables take one clock, not [llength $clocks]" }
  set period [get_property $clocks period]
  set_clock_uncertainty -setup 0 $clocks
  set_clock_uncertainty -hold 0 $clocks
  set_input_delay -clock $clocks 0 $data_inputs
  set out [open ${name}_checks.txt w]
  puts $out "# input slew setup_rise setup_fall hold_rise hold_fall (ps), from the checks of $::env(DESIGN_NAME) at $corner"
  foreach slew $::env(MXQ_VIEW_SLEWS) {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
      set line [list [get_full_name $port] $slew]
      foreach {property sign offset} [list slack_max_rise -1 $period slack_max_fall -1 $period \
          slack_min_rise -1 0 slack_min_fall -1 0] {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          lappend line -
        } else {
          lappend line [format %.5f [expr {$offset + $sign * $slack}]]
        }
      }
      puts $out $line
    }
  }
  close $out
} else {
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_dir/$::env(DESIGN_NAME)_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
  }
}
