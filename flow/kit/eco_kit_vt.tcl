# Last session of the top's kit-update ECO: setup by threshold voltage alone on the wires of its
# detailed route (5_route.odb of the variant, extracted with the updated kit's rules into
# KIT_SPEF), so that no wire changes. The repairs of eco_kit.tcl are judged on their estimate, and
# at the top the detailed route of every signal net gave back about 70 ps of them (mxq-kit-eco-1).
# Writes 5_4_kit_vt.odb of the variant.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(MXQ_FLOW)/common/vt_setup.tcl

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(KIT_SPEF) }
timing_line "extracted"

lassign [setup_by_threshold $::env(SETUP_SLACK_MARGIN) 40 15.0 $::env(DONT_USE_CELLS)] swapped held_back
utl::info FLW 854 "$swapped cells to SLVT for setup, $held_back choices kept back by hold"
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_4_kit_vt_setup.rpt
write_db $::env(RESULTS_DIR)/5_4_kit_vt.odb
