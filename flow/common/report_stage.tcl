# Stage report (MXQ_STAGE: place, cts, route, eco or final): worst paths in the functional mode
# (SS setup, FF hold, derates and uncertainty from the SDC), clock insertion and skew once the
# tree is built, utilization, Vt mix and the cells that the kit update bans.
# Writes STAGE_summary.txt, STAGE_paths.txt and the outlines for the picture (STAGE_boxes.txt).

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MXQ_STAGE)
set database [dict get {place 3_place cts 4_cts route 5_route eco 5_route final 6_final} $stage]
load_design $database.odb $database.sdc
set block [ord::get_db_block]

# functional mode as sign-off reads it, with scan held by case analysis
unset -nocomplain ::env(MXQ_FLOW_FREE_SCAN)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(MXQ_SDC)
source $::env(LAYER_PARASITICS_FILE)

# parasitics: the placement estimate, then extraction once the design is routed
switch $stage {
  place - cts {
    estimate_parasitics -placement
  }
  route - eco {
    # Extracted once and read back for each corner, as the ECO stage does. On the top's routed
    # database of mxq-route-8 the extraction alone gave hold -74.7 ps and a clock 221 ps faster
    # than the tree's estimate; the same wires read back for each corner gave -12.9 ps.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/report_${stage}.spef
    write_spef $spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
  }
  final {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
}

set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
proc line {text} {
  puts $::summary $text
  puts $text
}

# timing
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
line [format "setup WNS %.1f ps  TNS %.1f ps  (slow corner)" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]
line [format "hold WNS %.1f ps  TNS %.1f ps  (fast corner, %s)" [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns] $clocks]
foreach {kind side} {slew max_slew_violation_count capacitance max_capacitance_violation_count} {
  lappend limits "$kind [sta::$side]"
}
line "limit violations: [join $limits {, }]"

# clock insertion at SS, from the clk port to every register and macro clock pin, late and the
# mean of early and late as the SDC's at_mean_arrival takes it
if {$::clock_tree_built} {
  set late {}
  set mean {}
  set macro_late {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edges_late [::clock_arrival::edges $vertex rise max]
    set edges_early [::clock_arrival::edges $vertex rise min]
    if {![dict exists $edges_late [list clk slow rise]]} continue
    set pin_late [dict get $edges_late [list clk slow rise]]
    set pin_early [dict get $edges_early [list clk slow rise]]
    lappend late $pin_late
    lappend mean [expr {($pin_late + $pin_early) / 2}]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend macro_late $pin_late }
  }
  proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
  proc average {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  line "clock insertion at SS, late: min [ps $low]  max [ps $high]  mean [ps [average $late]] ps  skew [ps [expr {$high - $low}]] ps  ([llength $late] sinks)"
  line "clock insertion at SS, mean of early and late: min [ps [tcl::mathfunc::min {*}$mean]]  max [ps [tcl::mathfunc::max {*}$mean]]  mean [ps [average $mean]] ps"
  if {[llength $macro_late]} {
    line "macro clock pins at SS, late: [join [lmap value $macro_late {ps $value}] {, }] ps"
  }
}

# cells
set cells 0
set area 0.0
set macro_area 0.0
set vt [dict create L 0 R 0 SL 0]
set banned [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  # fill and decaps aside
  if {[$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} { dict incr vt $flavor }

  # banned by the kit update: fractional-drive buffers and inverters, four-input AOI and
  # OAI (by input count), and SLVT scan flops
  set family ""
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  if {[regexp {^(BUF|INV|HB\d|CKINVDC)x\d*p\d+} $name]} { set family fractional }
  if {[regexp {^(AOI|OAI)\d+} $name] && $inputs == 4} { set family four_input }
  if {[regexp {^SDF.*_SL$} $name]} { set family slvt_scan }
  if {$family ne ""} { dict incr banned "$family [regsub {_ASAP7_75t_.*} $name {}]" }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
line [format "cells %d  cell area %.1f um2  macro area %.1f um2  core %.1f um2  utilization %.1f%% (cells and macros over the core)" \
  $cells $area $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
line [format "Vt mix: LVT %d  RVT %d  SLVT %d (%.1f%% SLVT)" [dict get $vt L] [dict get $vt R] [dict get $vt SL] \
  [expr {100.0 * [dict get $vt SL] / max($cells, 1)}]]
set total 0
dict for {key count} $banned { incr total $count }
line "banned by the kit update: $total instances"
foreach key [lsort [dict keys $banned]] { line "  $key [dict get $banned $key]" }
if {[catch {check_placement} message]} {
  line "placement check: FAILED $message"
} else {
  line "placement check: clean"
}

# router's markers
if {$stage in {route eco final}} {
  set markers 0
  # the last route's markers: the top's third ECO round (5_6) or second (5_5) at the final stage,
  # else the ECO's once it has routed, else the detailed router's
  set drc_file 5_route_drc.rpt
  if {$stage ne "route" && [file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} { set drc_file 5_4_eco_drc.rpt }
  if {$stage eq "final" && [file exists $::env(REPORTS_DIR)/5_5_eco2_drc.rpt]} { set drc_file 5_5_eco2_drc.rpt }
  if {$stage eq "final" && [file exists $::env(REPORTS_DIR)/5_6_eco3_drc.rpt]} { set drc_file 5_6_eco3_drc.rpt }
  set report [open $::env(REPORTS_DIR)/$drc_file]
  foreach text [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $text]]} { incr markers }
  }
  close $report
  line "detailed route: $markers violations in $drc_file"
}
close $summary

# worst paths
set paths $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format summary > $paths
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -corner fast -group_path_count 10 -format summary >> $paths
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths

# outlines for the picture, in um
set boxes [open $::env(REPORTS_DIR)/${stage}_boxes.txt w]
proc box {kind rect} {
  puts $::boxes [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}
box die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box macro [$inst getBBox]
  } elseif {[string match SDF* [$master getName]]} {
    box scan [$inst getBBox]
  } elseif {[$master getType] eq "CORE" && ![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    box cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { box pin $shape }
  }
}
close $boxes
