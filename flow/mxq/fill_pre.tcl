# Before fill on the top: the wires that droute_post.tcl gave the ports that abut a slice pin
# come off again. They lie wholly inside the slice's pin, which OpenRCX's connectivity pass
# rejects (ODB-0420, tilepin inside iterm, in the report after mxq-route-8). Without them the
# port and the pin still share their shape, which is the connection, and those nets carry no
# wire and no parasitics. Only the flow's check at the end of detailed routing needed them.

set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  # the wire of droute_post.tcl: one segment, shorter than the pin
  set box [$iterm getBBox]
  set span [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
  if {[[$net getWire] length] > $span} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
utl::info FLW 989 "wires inside a slice pin removed: $removed"
