# One shape of the VDD grid is taken out.
read_db $::env(OWN_IN)
set net [[ord::get_db_block] findNet VDD]
set box [lindex [[lindex [$net getSWires] 0] getWires] end]
puts "cut grid: shape at [$box xMin] [$box yMin] [$box xMax] [$box yMax] of VDD"
odb::dbSBox_destroy $box
write_db $::env(OWN_OUT)
