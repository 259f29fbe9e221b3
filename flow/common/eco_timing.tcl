# Extracted timing for the ECO stage, in sessions of their own
# Extraction rewrites the wires that it reads (written back, the slice's database lost wires and
# broke thousands of rules in mxq_slice-eco-3), so these sessions never write the database they
# extract. MXQ_ECO_STEP picks the step:
#   hold   on 5_3_fillcell.odb, lists the hold misses at FF for eco.tcl's hold buffers; eco.tcl
#          repairs slew and setup on the parasitics that it writes
#   slew   on 5_route.odb, lists the drivers of nets over the slew limit
#   apply  on a fresh copy of 5_route.odb, gives those drivers the next faster threshold voltage
#          of the same cell, which keeps the footprint and pins, so no wire changes
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(MXQ_ECO_STEP)
set hold_file $::env(OBJECTS_DIR)/eco_hold.txt
set swap_file $::env(OBJECTS_DIR)/eco_slew_swaps.tcl

proc extracted {} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_timing.spef
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

# Each BUFx2 adds about 9 ps at FF and up to 25 ps at SS. A register input gets a chain only where
# its setup slack pays for the chain with 20 ps to spare.
if {$step eq "hold"} {
  load_design 5_3_fillcell.odb 5_route.sdc
  extracted
  set target 10.0
  set out [open $hold_file w]
  set listed 0
  # Endpoints by pin: the data pins of the registers and the inputs of the hardened blocks.
  # (Reading slack and endpoint off find_timing_paths crashed OpenSTA on the top, in
  # sta::Properties::getProperty, at its first hold miss.)
  set endpoints [all_registers -data_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] == 0} { lappend endpoints $pin }
    }
  }
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= 0} continue
    set count [expr {max(1, int(ceil(($target - $slack) / 9.0)))}]
    set setup [get_property $pin slack_max]
    if {$setup < 25.0 * $count + 20.0} {
      utl::warn FLW 965 [format "%s: hold %.1f ps, but setup %.1f ps leaves no room for %d buffers" \
        [get_full_name $pin] $slack $setup $count]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    puts $out [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count]
    incr listed
  }
  close $out
  utl::info FLW 966 "$listed hold misses at FF for hold buffers"
} elseif {$step eq "slew"} {
  load_design 5_route.odb 5_route.sdc
  extracted
  sta::with_output_to_variable report { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      # the database's name: STA's full name escapes the brackets
      set inst [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
      if {$inst ni $drivers} { lappend drivers $inst }
    }
  }
  set out [open $swap_file w]
  foreach inst $drivers {
    set master [[[[ord::get_db_block] findInst $inst] getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
      utl::warn FLW 963 "$inst ($master) has no faster threshold voltage"
      continue
    }
    # the kit update bans SLVT scan flops
    if {$vt eq "L" && [string match SDF* $master]} {
      utl::warn FLW 992 "$inst ($master) stays LVT, since the kit update bans SLVT scan flops"
      continue
    }
    puts $out [list $inst $stem[dict get {R L L SL} $vt]]
  }
  close $out
  utl::info FLW 962 "[llength $drivers] drivers of nets over the slew limit"
} else {
  read_db $::env(RESULTS_DIR)/5_route.odb
  set block [ord::get_db_block]
  set file [open $swap_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    utl::info FLW 964 "$name: [[$inst getMaster] getName] to $master"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  close $file
  write_db $::env(RESULTS_DIR)/5_route.odb
}
