# The first macro moves one placement site (54 nm) east. Its status is lifted for the move and
# put back after it.
read_db $::env(OWN_IN)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} break
}
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
$inst setPlacementStatus $status
puts "moved macro: [$inst getName] from $x to [lindex [$inst getLocation] 0]"
write_db $::env(OWN_OUT)
