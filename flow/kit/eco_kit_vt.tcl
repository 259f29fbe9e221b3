# Last session of the top's kit-update ECO: setup by threshold voltage alone on the wires of its
# detailed route (5_route.odb of the variant, extracted with the updated kit's rules into
# KIT_SPEF), so that no wire changes. The repairs of eco_kit.tcl are judged on their estimate, and
# at the top the detailed route of every signal net gave back about 70 ps of them (mxq-kit-eco-1).
# Writes 5_4_kit_vt.odb of the variant.
# The wires are read before the project's SDC, as the sign-off reads them (read_routed_timing), and
# hold is repaired after setup by slower twins, as in the top's third ECO round (mxq/eco3.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MXQ_FLOW)/common/vt_setup.tcl
read_routed_timing 5_route.odb $::env(KIT_SPEF)
set_dont_use $::env(DONT_USE_CELLS)
timing_line "extracted"

lassign [setup_by_threshold $::env(SETUP_SLACK_MARGIN) 40 15.0 $::env(DONT_USE_CELLS)] swapped held_back
utl::info FLW 854 "$swapped cells to SLVT for setup, $held_back choices kept back by hold"

# Slew on the new route. Its route of every signal net laid some nets far longer than the frozen
# wires that the repairs read (net14109 from 19.9 to 30.1 fF in mxq-kit-eco-4), so the driver of
# each pin still over the 296 ps target takes its SLVT twin, which keeps its footprint. Those
# drivers are held while hold is repaired, so that it does not slow them again.
set db [ord::get_db]
set fast_drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= 296.0} continue
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || $inst in $fast_drivers} continue
  if {![regexp {^(.*)_(L|R)$} [[$inst getMaster] getName] -> base]} continue
  set twin [$db findMaster ${base}_SL]
  if {$twin eq "NULL"} continue
  set banned 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern ${base}_SL]} { set banned 1 }
  }
  if {$banned} continue
  utl::info FLW 867 [format "%s (%s) drives %s at %.1f ps and takes %s" [$inst getName] \
    [[$inst getMaster] getName] [get_full_name $pin] [get_property $pin slew_max] [$twin getName]]
  $inst swapMaster $twin
  lappend fast_drivers $inst
}
timing_line "slew, [llength $fast_drivers] drivers to SLVT"

foreach inst $fast_drivers { $inst setDoNotTouch 1 }
set slower [hold_by_threshold 5.0 20 [expr {$::env(SETUP_SLACK_MARGIN) + 15.0}]]
utl::info FLW 910 "$slower cells to a slower threshold voltage for hold"
foreach inst $fast_drivers { $inst setDoNotTouch 0 }
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_4_kit_vt_setup.rpt
write_db $::env(RESULTS_DIR)/5_4_kit_vt.odb
