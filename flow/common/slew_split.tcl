# Slew repair of routed nets by their extracted wires, for an ECO that routes what it changes.
#
# repair_design prices a net by its own wire estimate, so a routed net whose extracted wire is far
# slower than that estimate keeps its slew. On such a wire the slew grows with the square of its
# length, so each net with input pins over the target gets a buffer halfway between its driver
# and the centre of those pins, which then drives them alone; the new nets are estimated from
# placement. Pins of hardened blocks count like any other input: the slice's view has the design's
# slew limit on its inputs. Returns the number of buffers added, named PREFIX_N.
proc slew_split {target buffer prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::find_delays
  set over [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $target} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict lappend over [get_full_name $net] $pin
  }
  # a port's own net is left to the port's buffer
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[dict exists $over $name]} { dict unset over $name }
  }
  set split 0
  dict for {name pins} $over {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 858 "$name: [llength $pins] pins over [format %.0f $target] ps, but not one driver"
      continue
    }
    set driver_iterm [sta::sta_to_db_pin $driver]
    set db_net [$driver_iterm getNet]
    if {[$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
      utl::warn FLW 859 "$name: [llength $pins] pins over [format %.0f $target] ps on a held or clock net"
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set box [$driver_iterm getBBox]
    set x [expr {($sx / [llength $pins] + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $dbu}]
    set y [expr {($sy / [llength $pins] + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $dbu}]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    insert_buffer -buffer_cell $buffer -net $name -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_$split -net_name ${prefix}_${split}_net
    utl::info FLW 860 [format "%s: %d pins over %.0f ps (worst %.1f ps) take a buffer at (%.1f, %.1f)" \
      $name [llength $pins] $target $worst $x $y]
    incr split
  }
  if {$split} {
    foreach net [get_nets -of_objects [get_pins -of_objects [get_cells ${prefix}_*]]] {
      est::estimate_parasitic_net [sta::find_net [get_full_name $net]]
    }
  }
  return $split
}
