# Before global routing of the top
#
# The net from each slice tap to its slice's clk pin is a clock net that clocks no register of the
# top, so the global router held it to the clock range, M6 and M7. The pin stands on M3 at the
# slice's north edge, under the slice's own M4 to M6, and the gcell at the pin then had no
# capacity for it: the first global route of mxq-cts-11 reported an overflow of 300 there on
# slice 0 and was still iterating after 11 rounds. The net is 11 um long, so it is routed as a
# signal, on the signal layers, and without the trunk's wide rule.
set block [ord::get_db_block]
for {set k 0} {$k < 4} {incr k} {
  set net [$block findNet clock_slice_${k}_out]
  if {$net eq "NULL"} { utl::error FLW 958 "no net clock_slice_${k}_out from the tree" }
  $net setSigType SIGNAL
  $net setNonDefaultRule NULL
}
utl::info FLW 957 "the four slice tap nets routed as signals"

# The trunk's wide rule (0.160 um, cts.tcl) costs three tracks of one layer in every gcell it
# crosses, and the global router marks a gcell where no single layer has them with a usage of 300.
# With the rule on, the trunk from the middle buffers wandered north over the logic through five
# such gcells and left an overflow of 1,385 of the 1,484 after ten rounds (mxq-route-9). The rule
# is therefore taken off for global routing and put back on the same nets before detailed routing
# (droute_edge.tcl), where the router widens the wire inside its guides. The estimates of this stage
# take each layer's own resistance, not the rule's, in either case.
set trunk 0
foreach net [$block getNets] {
  if {![string match clock_trunk_*_out [$net getName]]} continue
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr trunk
}
if {$trunk == 0} { utl::error FLW 956 "no trunk net with the wide rule" }
utl::info FLW 955 "$trunk trunk nets without their wide rule for global routing"

# scan hold chains (hold_scan.tcl)
source $::env(MXQ_FLOW)/mxq/hold_scan.tcl
