# Slack through every banned instance of a database, at one corner, where the trial could not route
# the replacements: a replacement pair adds about one gate delay on each path through it.
#   KIT_LIBS, KIT_DB, KIT_SPEF, KIT_SDC   inputs, as for trial_timing.tcl
#   KIT_BANNED                            the kit update's dont_use.txt
set_thread_count 2
foreach library $::env(KIT_LIBS) {
  read_liberty $library
}
read_db $::env(KIT_DB)
read_spef $::env(KIT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(KIT_SDC)

set file [open $::env(KIT_BANNED)]
set banned [split [string trim [read $file]] "\n"]
close $file

# worst setup and hold slack at the output of each banned instance, by cell
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "SLACK %s %s %s %s" $master [get_full_name $pin] $setup $hold]
  }
}
puts "SLACK done"
