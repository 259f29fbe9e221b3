# Detailed route of the kit-update ECO (after eco_kit.tcl, which left the changed nets with guides
# and no wires), then fill and supplies. Writes 5_route.odb of the variant.
source $::env(MXQ_FLOW)/kit/replace.tcl
read_db $::env(RESULTS_DIR)/5_4_kit_placed.odb
set held [kit_held_nets]
kit_detailed_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(FASTROUTE_TCL)
kit_check_held $held "detailed route"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(MXQ_FLOW)/common/connect.tcl
write_db $::env(RESULTS_DIR)/5_route.odb
