# Third ECO round of the top, last session: on the round's own route (5_6_eco3_routed.odb, from
# eco3_repair.tcl and eco3_route.tcl) and its extracted wires (eco3_extract.tcl), with the slice
# read through its views with slew tables, setup and hold by threshold voltage alone, which keeps
# each cell's footprint, pins and wires, and the M8 and M9 straps. Writes 5_6_eco3.odb, which the
# stage moves to 5_route.odb for the final stage.
#
# The route of every signal net gives back some of what the repairs gained on their estimate (82 ps
# of setup in the second round, mxq-signoff-4), and this session takes it back without a wire.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MXQ_FLOW)/common/vt_setup.tcl
# the same names as in the extraction (eco3_extract.tcl), then the wires and the SDC as the
# sign-off reads them
read_routed_timing 5_6_eco3_routed.odb $::env(OBJECTS_DIR)/eco3_routed.spef $::env(MXQ_FLOW)/mxq/legal_names.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
timing_line "extracted"

# setup to the flow's margin by threshold voltage, keeping 15 ps of hold
lassign [setup_by_threshold $::env(SETUP_SLACK_MARGIN) 40 15.0 $::env(DONT_USE_CELLS)] swapped held_back
utl::info FLW 846 "$swapped cells to SLVT for setup, $held_back choices kept back by hold"
# Then hold to +5 ps by slower twins on the paths under it, each from a cell with at least 35 ps
# of setup slack (the margin and about what a swap costs at SS). In mxq-final-7 the L2 response
# inputs missed hold at FF by 12.3 ps at sign-off, through SLVT buffers of the earlier rounds.
set slower [hold_by_threshold 5.0 20 [expr {$::env(SETUP_SLACK_MARGIN) + 15.0}]]
utl::info FLW 909 "$slower cells to a slower threshold voltage for hold"
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_6_eco3_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_6_eco3_hold.rpt
set_max_transition 320 [current_design]
report_check_types -max_slew -violators -verbose > $::env(REPORTS_DIR)/5_6_eco3_slew.rpt

source $::env(MXQ_FLOW)/mxq/grid_straps.tcl
source $::env(MXQ_FLOW)/common/connect.tcl
write_db $::env(RESULTS_DIR)/5_6_eco3.odb
