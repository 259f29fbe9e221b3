# Every tenth logic cell moves to another threshold voltage of the same cell, a resize that is no
# replacement of a banned cell, for about 10% of the instances.
read_db $::env(OWN_IN)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} continue
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $name] || [incr count] % 10} continue
  set other [$db findMaster $stem[dict get {L R R L SL R} $vt]]
  if {$other ne "NULL" && [$inst swapMaster $other]} { incr swapped }
}
puts "resized: $swapped of $count cells"
write_db $::env(OWN_OUT)
