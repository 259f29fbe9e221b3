# Timing of one level at one corner, functional mode, from a database and its extracted SPEF,
# as the trial of the kit-update ECO measures it. No repair.
#   KIT_LIBS, KIT_DB, KIT_SPEF, KIT_SDC   inputs (the libraries of one corner only)
#   KIT_OUT                               folder for the path reports
set_thread_count 2
foreach library $::env(KIT_LIBS) {
  read_liberty $library
}
read_db $::env(KIT_DB)
read_spef $::env(KIT_SPEF)

# The tree is built, so the SDC propagates the clocks and takes the port budgets from the mean
# arrival, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(KIT_SDC)
report_parasitic_annotation -report_unannotated > $::env(KIT_OUT)/annotation.txt

# slack
foreach {side name} {max setup min hold} {
  puts [format "TRIAL %s worst %.1f tns %.1f count %d" $name [worst_slack -$side] [total_negative_slack -$side] \
    [sta::endpoint_violation_count $side]]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $::env(KIT_OUT)/$name.txt
}

# slew against the Liberty limit (320 ps on every pin of the kit)
set limit [sta::max_slew_check_limit]
set slack [sta::max_slew_check_slack]
puts [format "TRIAL slew worst %.1f limit %.1f count %d" [expr {$limit - $slack}] $limit \
  [sta::max_slew_violation_count]]
report_check_types -max_slew -violators > $::env(KIT_OUT)/slew.txt

# pins over the ECO's slew target, 7.5% under the limit, macro pins aside
set target 296.0
set over 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $target} continue
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  incr over
  puts [format "TRIAL over_target %.1f %s" $slew [get_full_name $pin]]
}
puts [format "TRIAL slew_target %.1f count %d" $target $over]

# clock insertion and skew of clk at every register and macro clock pin
set latest -1e30
set earliest 1e30
set sinks 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  incr sinks
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
  if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
}
puts [format "TRIAL clock sinks %d insertion %.1f earliest %.1f skew %.1f" $sinks $latest $earliest \
  [expr {$latest - $earliest}]]
puts "TRIAL clock latest $latest_pin earliest $earliest_pin"

# the clock pins of macros and hardened blocks, where the next level's tree goes on
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] == 0} continue
    puts [format "TRIAL block_clock %s %s %.1f" [$master getName] [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
puts "TRIAL done"
