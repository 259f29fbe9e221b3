# Second ECO round of the top, first session: the routed database of the first round
# (5_4_eco1.odb) extracted, its parasitics written for eco2.tcl. Extraction rewrites the wires that
# it reads, so this session writes no database (as the ECO stage's eco_timing.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco1.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco2_timing.spef
