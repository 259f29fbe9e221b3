# Third ECO round of the top: extraction of a routed database of the round for the session after
# it, as ECO3_DB (in the results folder) to ECO3_SPEF. First the second round's database
# (5_6_eco2.odb) for eco3_repair.tcl, then the round's own route (5_6_eco3_routed.odb) for eco3.tcl.
# Extraction rewrites the wires that it reads, so no database is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO3_DB) 5_route.sdc
source $::env(MXQ_FLOW)/mxq/legal_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO3_SPEF)
