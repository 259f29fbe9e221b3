# Third ECO round of the top, first session: the second round's routed database (5_6_eco2.odb)
# extracted for eco3.tcl. Extraction rewrites the wires that it reads, so no database is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco2.odb 5_route.sdc
source $::env(MXQ_FLOW)/mxq/legal_names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco3_timing.spef
