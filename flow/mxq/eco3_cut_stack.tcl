# Removal of one VDD cut stack, for the layout of commit 7428944 only. eco3.tcl sourced this block
# after its threshold voltage repair there (mxq-final-6); the build of the current RTL does not run it.
set block [ord::get_db_block]

# The sign-off router check of mxq-signoff-4 marked one spot, where an M4 piece of _12310_ stands
# 1 nm above the M4 enclosure of a VDD cut stack from the M5 strap at x = 286.69 um to the rail at
# y = 141.48 um (12 nm apart at their corners, where the deck wants 24). A route of that net among
# the kept wires left 19 markers on it, so the stack goes: its strap meets the neighbouring rails by
# their own stacks, and the rail meets the neighbouring straps every 5.4 um.
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMin] + [$box xMax] != 2 * 286692 || [$box yMin] + [$box yMax] != 2 * 141480} continue
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$box getTechLayer] getName]
    }
    if {$layer ni {M2 M3 M4}} continue
    odb::dbSBox_destroy $box
    incr removed
  }
}
if {$removed != 4} { utl::error FLW 847 "$removed shapes of the VDD cut stack at (286.692, 141.480) um, not 4" }
utl::info FLW 848 "VDD cut stack at (286.692, 141.480) um removed"
