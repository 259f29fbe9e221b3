# Parasitics of one level's routed database, with the installed or the updated kit's extraction rules
foreach input [list $::env(OWN_DB) $::env(OWN_RCX_RULES)] {
  if {![file exists $input]} {
    puts "Error: missing $input"
    exit 1
  }
}
read_db $::env(OWN_DB)

# ASAP7 has one set of rules, so the same SPEF serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(OWN_RCX_RULES)
write_spef $::env(OWN_SPEF)
