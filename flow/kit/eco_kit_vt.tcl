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
set slower [hold_by_threshold 5.0 20 [expr {$::env(SETUP_SLACK_MARGIN) + 15.0}]]
utl::info FLW 910 "$slower cells to a slower threshold voltage for hold"
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_4_kit_vt_setup.rpt
write_db $::env(RESULTS_DIR)/5_4_kit_vt.odb
