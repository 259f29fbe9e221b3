# The clock trunk's wires kept through a detailed route of the top's ECO rounds (eco.tcl at the
# top, eco2.tcl).
#
# The trunk is routed once, in the route stage, under the clock_trunk rule, with its pin-access
# segments and vias tapered to the default width (TAPER in the DEF). A later detailed route reads
# the kept trunk wires and writes every net back: in mxq-final-3 the first round wrote the trunk's
# pin-access pieces back without TAPER, so the wide rule's spacing applied against the rails (11
# markers at the trunk's buffers), and the second round changed two trunk nets, whose extraction
# then found no wire. So each trunk wire is copied to an unattached wire before the route and
# attached again after it, in place of what the router wrote. The router still sees the trunk's
# shapes as obstacles while it routes the signals around them.

# A wire's encoded operations and their data, to tell whether the router changed it
proc trunk_signature {wire} {
  set ops {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend ops [$wire getOpcode $i] [$wire getData $i]
  }
  return $ops
}

# Copies of the trunk nets' wires, as a list of net, copy and signature triples
proc trunk_keep {block} {
  set kept {}
  foreach net [$block getNets] {
    if {![string match clock_trunk_*_out [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { utl::error FLW 821 "trunk net [$net getName] has no wire to keep" }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend kept [list $net $copy [trunk_signature $wire]]
  }
  if {![llength $kept]} { utl::error FLW 822 "no trunk net (clock_trunk_*_out) to keep" }
  utl::info FLW 823 "[llength $kept] trunk wires kept for the detailed route"
  return $kept
}

# The kept wires in place of the router's; a net that the router changed is named
proc trunk_restore {kept} {
  set changed 0
  foreach item $kept {
    lassign $item net copy signature
    set routed [$net getWire]
    if {$routed eq "NULL"} {
      incr changed
      utl::warn FLW 824 "[$net getName]: the detailed route left no wire"
    } else {
      if {[trunk_signature $routed] ne $signature} {
        incr changed
        utl::warn FLW 824 "[$net getName]: the detailed route rewrote the wire ([$routed count] points against [$copy count] kept)"
      }
      odb::dbWire_destroy $routed
    }
    $copy attach $net
    if {[trunk_signature [$net getWire]] ne $signature} {
      utl::error FLW 825 "[$net getName]: the kept wire did not attach as kept"
    }
  }
  utl::info FLW 826 "[llength $kept] trunk wires put back, $changed of them rewritten by the route"
}
