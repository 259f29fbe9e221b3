# Clock groups delayed after the tree, so that the slices' registers, the top's registers and the
# queue macros are clocked together
set block [ord::get_db_block]
source [file join [file dirname [info script]] cts_groups.tcl]

# Each group's late SS arrivals span a range, and a run of delay buffers ahead of its root moves
# the whole range. Skew is the distance from the earliest sink to the latest, so the groups'
# midpoints are brought together.
balance_groups "placement estimate" -placement
report_clock_groups [clock_groups fast] "placement estimate, FF"
utl::info FLW 974 "$::delay_total delay buffers ahead of the clock groups"

# MXQ_CTS_TREE_ONLY stops the stage here, with the tree balanced and nothing repaired, which takes
# 5 minutes where the whole stage takes 45
if {[info exists ::env(MXQ_CTS_TREE_ONLY)]} return

# Hold at the inputs
# A port's -min delay of 0 counts from the mean arrival at the early derate, while its register
# captures at the late one, and OpenSTA removes no common path through a reference pin. At FF
# that leaves an input that meets a register straight from its port buffer about 32 ps short,
# 42 ps with the hold margin (l2_rsp_rdata to the beat registers in mxq-cts-4). Four BUFx2 go
# behind each such port buffer here, in one step, since hold repair placed one buffer every few
# seconds on them and stopped at its buffer limit.
set ::hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set output [[$buffer findITerm Y] getNet]
  if {$output eq "NULL" || [$output isDoNotTouch]} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "D"} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {![llength $sinks]} continue
  foreach iterm $sinks { $iterm disconnect }
  lassign [$buffer getLocation] x y
  set feed $output
  for {set step 1} {$step <= 4} {incr step} {
    set inst [odb::dbInst_create $block $::hold_master "input_hold_[incr delayed]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set feed [odb::dbNet_create $block "input_hold_${delayed}_out"]
    [$inst findITerm Y] connect $feed
  }
  foreach iterm $sinks { $iterm connect $feed }
}
utl::info FLW 977 "[expr {$delayed / 4}] inputs that meet registers straight from their port buffer, four hold buffers each"

# The steps of cts_repair.tcl, with the SRAM clock pins left out (the top's queue macros sit
# behind their clock gates) and hold repaired on its own. In mxq-cts-6 hold repair took TNS from
# -45 ns to -7.3 ns with 5,700 buffers and then placed 1,400 more without gain. It stops here at
# 11% of the instances in buffers, and the stage goes on with what is left instead of failing
# (RSZ-0060 is an error).
set ::clock_tree_built 1
read_sdc $::env(MXQ_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 11} message]} {
  utl::warn FLW 978 "hold repair stopped: $message"
}
source $::env(MXQ_FLOW)/common/vt_recover.tcl
detailed_placement
check_placement -verbose
source $::env(MXQ_FLOW)/common/connect.tcl
