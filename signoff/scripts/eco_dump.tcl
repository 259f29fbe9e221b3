# What eco_check.py compares, from one database: every instance with its place and pins, and the
# special wires and vias of every supply net, a record a line with tab-separated fields. Ends with
# an 'end' line.
#   OWN_DB, OWN_DUMP
if {![file exists $::env(OWN_DB)]} {
  puts "Error: missing $::env(OWN_DB)"
  exit 1
}
read_db $::env(OWN_DB)
set block [ord::get_db_block]
set out [open $::env(OWN_DUMP) w]

# instances: kind (block, physical or logic), master, place, orientation, status
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] ne "CORE" || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    set kind physical
  } else {
    set kind logic
  }
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] $kind [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
  if {$kind eq "physical"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}

# supply nets: every special wire box and via
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts $out [join [list supply [$net getName] [$net getSigType]] \t]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        puts $out [join [list via [$net getName] [$swire getWireType] $via {*}$shape] \t]
      } else {
        puts $out [join [list wire [$net getName] [$swire getWireType] [[$box getTechLayer] getName] {*}$shape \
          [$box getWireShapeType]] \t]
      }
    }
  }
}
puts $out end
close $out
