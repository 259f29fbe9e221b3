# Third ECO round of the top, third session: the detailed route of the repairs (eco3_repair.tcl,
# which left the changed nets with guides and no wires), then fill and supplies. Every signal net
# that the top does not hold is routed in detail again along the guides that the database keeps,
# as in the second round and the kit-update ECO (flow/kit/replace.tcl), since a detailed route
# around kept wires stopped with DRT-1231 (runs/mxq-final-6.rst). Writes 5_6_eco3_routed.odb.
source $::env(MXQ_FLOW)/kit/replace.tcl
read_db $::env(RESULTS_DIR)/5_6_eco3_placed.odb
set held [kit_held_nets]
kit_unroute_guided
kit_detailed_route $::env(REPORTS_DIR)/5_6_eco3_drc.rpt $::env(FASTROUTE_TCL)
kit_check_held $held "detailed route"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(MXQ_FLOW)/common/connect.tcl
write_db $::env(RESULTS_DIR)/5_6_eco3_routed.odb
