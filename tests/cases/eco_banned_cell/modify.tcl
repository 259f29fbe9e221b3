# One INVx1 of the database becomes INVxp67, a banned cell of the same pins.
read_db $::env(OWN_IN)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} break
}
$inst swapMaster [$db findMaster INVxp67_ASAP7_75t_R]
puts "banned cell: [$inst getName] is now [[$inst getMaster] getName]"
write_db $::env(OWN_OUT)
