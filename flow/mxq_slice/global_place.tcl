# After global placement: scan chains, then each port's buffer beside its pin

source $::env(MXQ_FLOW)/common/scan_stitch.tcl

# Global placement pulls an input's buffer in among its loads. The wire from the pin to the
# buffer then lies inside the slice, where the slice's own timing sees it only as the input's
# ramp and the top only as the view's pin capacitance, and flat timing met up to 1.75 ns of
# slew on it. With the buffer in the row next to its pin, the wire is short and the buffer's
# own net is timed and repaired in the slice. Output buffers move the same way, so that the
# top drives and reads every slice pin through a few microns of wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffer NULL
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} { set buffer [[lindex $loads 0] getInst] }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1} { set buffer [$driver getInst] }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} continue

  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set x [expr {[$core xMin] + $site_width * round(double($x - [$core xMin]) / $site_width)}]
  if {[$box yMin] == [[$block getDieArea] yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
  }
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 949 "$moved port buffers moved beside their pins"
