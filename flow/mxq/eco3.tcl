# Third ECO round of the top, on the second round's routed database (5_6_eco2.odb) and its
# extracted parasitics (eco3_extract.tcl). Writes 5_6_eco3.odb, which the stage moves to
# 5_route.odb for the final stage.
#
# The second round repaired setup to +20.7 ps on its estimate, and its detailed route of every
# signal net gave back 82 ps of it (setup -61.6 ps at SS in mxq-signoff-4). This round changes no
# signal wire: setup is repaired by threshold voltage alone, which keeps each cell's footprint,
# pins and wires. A first version also buffered the 44 nets over 296 ps and routed them and one
# marked net again among the kept wires. Its router stopped twice with DRT-1231 at a scan enable
# that no change had touched and ended with 1,692 markers, every rerouted net among them, in the
# crowded band above the slices where the store merges stand (runs/mxq-final-6.rst), so the slew
# misses stay open.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MXQ_FLOW)/common/vt_setup.tcl
# the same names as in the extraction (eco3_extract.tcl), then the wires and the SDC as the
# sign-off reads them
read_routed_timing 5_6_eco2.odb $::env(OBJECTS_DIR)/eco3_timing.spef $::env(MXQ_FLOW)/mxq/legal_names.tcl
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
