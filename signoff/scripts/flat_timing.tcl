# Flat timing of mxq with its four slices, one mode and one corner a session (OpenSTA).
# flat_timing.py sets the environment and reads the FLAT lines that this prints.

# libraries
foreach library $::env(OWN_LIBS) {
  read_liberty $library
}

# netlists, the top linked with the slices' own netlists
foreach netlist $::env(OWN_NETLISTS) {
  read_verilog $netlist
}
link_design mxq

# parasitics, each slice's under its instance
foreach {spef instance} $::env(OWN_SPEFS) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# constraints
# The tree is built in the final databases, so the SDC propagates the clocks and measures the port
# budgets from the mean arrival, as in sign-off.
if {$::env(OWN_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
source $::env(OWN_SDC)
# The slice's macros have a typical view only. Their derate is in the slice's SDC, which a flat run
# does not read, so it is given here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# annotation
report_parasitic_annotation > $::env(OWN_OUT)/annotation.txt

# slack
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "FLAT %s wns %.2f tns %.2f" $name [expr {min($worst, 0.0)}] $total]
  puts [format "FLAT %s worst_slack %.2f" $name $worst]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 > $::env(OWN_OUT)/$name.txt
}

# clock tree: insertion and skew of clk at every register and macro clock pin
# Ideal clocks would show no insertion at all, so the tree is propagated here whatever the SDC did,
# and a sink on a net with more loads than a leaf of a built tree marks a tree that is not there.
set_propagated_clock [all_clocks]
set largest 0
set largest_net ""
set latest -1e30
set earliest 1e30
set latest_pin ""
set earliest_pin ""
set sinks 0
# The timer counts a macro's clock pin as a register's only where an output is timed from it, so
# the queue macros' write clocks are added from the macros' inputs that clk reaches.
set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
set counted [dict create]
foreach pin $clock_pins { dict set counted [get_full_name $pin] 1 }
set macro_pins 0
foreach cell [get_cells -hierarchical *] {
  if {![string match fake* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin] || [dict exists $counted [get_full_name $pin]]} continue
    dict set counted [get_full_name $pin] 1
    lappend clock_pins $pin
    incr macro_pins
  }
}
puts "FLAT clock macro pins added $macro_pins"
foreach pin $clock_pins {
  incr sinks
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
  if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![info exists loads($net)]} {
    set loads($net) [llength [get_pins -of_objects [get_nets -of_objects $pin]]]
  }
  if {$loads($net) > $largest} { set largest $loads($net); set largest_net $net }
}
puts [format "FLAT clock sinks %d insertion %.2f skew %.2f largest_leaf_net %d" \
  $sinks $latest [expr {$latest - $earliest}] $largest]
puts "FLAT clock latest $latest_pin earliest $earliest_pin net $largest_net"
puts "FLAT done"
