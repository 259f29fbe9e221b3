# Router markers left by the kit-update ECO's detailed route (eco_kit_route.tcl): each signal net
# that a marker names, and that the level does not hold, loses its wires, is routed globally again
# with every other wire kept, and is routed in detail around them, the held nets standing in as
# obstructions (kit_detailed_route), up to three times while markers remain. At the top in
# mxq-kit-eco-4 the route of every signal net ended with three markers, each between a store merge
# net or a neighbour and the shapes of a held clock net. Rewrites the router's report and writes
# 5_route_markers.odb of the variant; the database is written whatever is left, and the sign-off's
# routing and LVS checks judge it.
source $::env(MXQ_FLOW)/kit/replace.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set held [kit_held_nets]
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# the signal nets that the router's report names, and the count of its markers
proc marked_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} continue
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {![regexp {^net:(.*)$} $src -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { utl::error FLW 864 "no net $name of the router's markers" }
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      if {$net ni $nets} { lappend nets $net }
    }
  }
  close $file
  return [list $markers $nets]
}

for {set attempt 1} {$attempt <= 3} {incr attempt} {
  lassign [marked_nets $report] markers nets
  utl::info FLW 865 "attempt $attempt: $markers markers, [llength $nets] signal nets that the level does not hold"
  if {$markers == 0 || [llength $nets] == 0} break
  kit_global_route_wireless $nets
  kit_detailed_route $report $::env(FASTROUTE_TCL)
}
lassign [marked_nets $report] markers nets
utl::info FLW 866 "$markers markers left after the reroute of marked nets"
kit_check_held $held "reroute of marked nets"
source $::env(MXQ_FLOW)/common/connect.tcl
write_db $::env(RESULTS_DIR)/5_route_markers.odb
