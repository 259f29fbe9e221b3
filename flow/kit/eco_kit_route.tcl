# Detailed route of the kit-update ECO (after eco_kit.tcl, which left the changed nets with guides
# and no wires), then fill and supplies. Writes 5_route.odb of the variant.
source $::env(MXQ_FLOW)/kit/replace.tcl
read_db $::env(RESULTS_DIR)/5_4_kit_placed.odb
set held [kit_held_nets]
# At the top every signal net that the level does not hold is routed in detail again along the
# guides that the database keeps, as in the top's second ECO round (mxq/eco2.tcl), since a detailed
# route around kept wires stopped there with DRT-1231.
# Its last markers were against held clock shapes in the store merge rows, and ten iterations left
# three of them there (mxq-kit-eco-4), so the top's route runs up to 24. The router stops at the first
# iteration without a marker, which the slice reaches by its fourth.
if {[kit_is_top]} { kit_unroute_guided }
kit_detailed_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(FASTROUTE_TCL) 24
kit_check_held $held "detailed route"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(MXQ_FLOW)/common/connect.tcl
write_db $::env(RESULTS_DIR)/5_route.odb
