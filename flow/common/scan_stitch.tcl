# Scan chains stitched by location after global placement.
# MXQ_SCAN_CHAINS lists, per clock, the scan_in/scan_out bits of its chains (for example
# "clk 0 1 2 3"). A clock's scan flops are split into vertical bands of equal count, one
# chain a band, and each band is walked in 10 um strips from south to north, alternating
# west and east. Chains never mix clocks. SDFH has QN only, so every stage inverts.

set block [ord::get_db_block]
set strip [ord::microns_to_dbu 10.0]

# the cell that buffer_ports put on the other outputs, for the scan ports
set port_buffer NULL
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]] || $net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [[$driver getInst] getMaster]
    break
  }
}
if {$port_buffer eq "NULL"} { utl::error FLW 914 "no buffered output port to take the port buffer from" }

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 911 "no port $name for a scan chain" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a buffer of the port's own, at its pin
proc port_buffer {block master bterm name} {
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

# chains by clock
set domains {}
foreach word $::env(MXQ_SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend domains $clock $word
  } else {
    set clock $word
  }
}

dict for {clock bits} $domains {
  # scan flops of this clock
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set chains [llength $bits]
  if {[llength $flops] < $chains} { utl::error FLW 912 "$clock has [llength $flops] scan flops for $chains chains" }

  # bands of equal count, west to east
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set order {}
    foreach flop $band {
      set row [expr {[lindex $flop 2] / $strip}]
      set x [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend order [list [lindex $flop 0] $row $x]
    }
    set order [lsort -integer -index 2 $order]
    set order [lsort -integer -index 1 $order]

    # scan_in, through every flop, to scan_out
    # Every switching port has a buffer of its own. buffer_ports ran while scan_in had no load
    # and scan_out was tied, so both get theirs here, and any other load of scan_in moves
    # behind the buffer too.
    set bit [lindex $bits $chain]
    set port [port_net $block "scan_in\[$bit\]"]
    set previous [odb::dbNet_create $block "scan_in_${bit}_buffered"]
    foreach iterm [$port getITerms] {
      $iterm disconnect
      $iterm connect $previous
    }
    set buffer [port_buffer $block $port_buffer [$block findBTerm "scan_in\[$bit\]"] "scan_in_buffer_$bit"]
    [$buffer findITerm A] connect $port
    [$buffer findITerm Y] connect $previous
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $block $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
      }
      if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
    }

    set buffer [port_buffer $block $port_buffer $scan_out "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    utl::info FLW 913 "scan chain $bit on $clock: [llength $order] flops"
  }
}
