# Trial of the kit-update ECO on a copy of a routed database: every banned instance replaced
# (replace.tcl), then legalized and routed where it changed, as the ECO stage routes (eco.tcl). No
# timing repair.
#   KIT_IN, KIT_PLACED, KIT_OUT databases: the frozen copy, then legalized, then routed
#   KIT_REPLACEMENTS            banned cell, its replacement, the inverter or -, the pin map
#   KIT_FASTROUTE_TCL           the level's global routing layers (with MIN_ROUTING_LAYER and the rest)
#   KIT_FILL_CELLS, KIT_REPORT  fill masters, and the folder for the router's markers
set_thread_count 2
source [file dirname [info script]]/replace.tcl
read_db $::env(KIT_IN)

remove_fillers
source $::env(KIT_FASTROUTE_TCL)
global_route -start_incremental

set changed [kit_replace_banned $::env(KIT_REPLACEMENTS)]
kit_legalize $changed

# The placed database, before any wire changes, serves the ECO checks when routing is cut short.
write_db $::env(KIT_PLACED)

kit_global_route [kit_changed_nets $changed]
kit_detailed_route $::env(KIT_REPORT)/trial_drc.rpt $::env(KIT_FASTROUTE_TCL)

# fill and supplies
filler_placement $::env(KIT_FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(KIT_OUT)
