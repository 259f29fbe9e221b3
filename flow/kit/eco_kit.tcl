# Kit-update ECO on the frozen routed database of a level (frozen.odb of the kit variant), on the
# updated kit: every banned instance replaced, then slew, setup and hold repaired at SS and FF on the
# wires extracted with the raised capacitance, the changed cells legalized alone and their nets
# routed globally (at the top by one global route of the nets without wires). Writes
# 5_4_kit_placed.odb of the variant, which eco_kit_route.tcl routes.
#   KIT_SPEF           the frozen database extracted with the updated kit's rules
#   KIT_REPLACEMENTS   kit_update.py's replacements.txt
#   KIT_FROZEN_LAYERS  layers that the level's ECO sign-off holds, which must carry the grid alone
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MXQ_FLOW)/kit/replace.tcl
load_design frozen.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# A signal wire on a held layer would fail the sign-off as soon as its net is routed again.
if {$::env(KIT_FROZEN_LAYERS) ne ""} {
  set found [kit_nets_on_layers $::env(KIT_FROZEN_LAYERS)]
  if {[llength $found] > 0} {
    utl::error FLW 813 "[llength $found] signal nets have wires on $::env(KIT_FROZEN_LAYERS), which the ECO's\
      sign-off holds, such as [lrange $found 0 4]"
  }
  utl::info FLW 814 "no signal wire on $::env(KIT_FROZEN_LAYERS)"
}

# the top's clock trunk keeps its wide rule
foreach net [$block getNets] {
  if {![string match clock_trunk_*_out [$net getName]]} continue
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    utl::error FLW 815 "[$net getName] has lost the clock_trunk rule"
  }
}

# The ECO's targets: setup at least 15 ps and hold at least 6 ps at both corners (flat timing takes
# 4 to 6 ps of hold inside the slice), slew at most 296 ps on every pin that is not a macro's, 7.5%
# under the Liberty limit of 320 ps. At the top, whose detailed route of every signal net laid nets
# longer than their estimate (20 pins over 320 ps, up to 518.7 ps, in mxq-kit-eco-3), 280 ps, with
# each routed net still over it split by a buffer on its extracted wire, and capacitance 10% under
# its limit (one pin 1.4% over in mxq-kit-eco-3).
set slew_target [expr {[kit_is_top] ? 280.0 : 296.0}]
set cap_margin [expr {[kit_is_top] ? 10.0 : 0.0}]
set setup_margin 20.0
set hold_margin 10.0

proc kit_timing {step} {
  set worst 0.0
  set over_target 0
  set over_limit 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ($slew <= $worst && $slew <= $::slew_target)} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::slew_target} { incr over_target }
    if {$slew > 320.0} { incr over_limit }
  }
  utl::info FLW 810 [format "%s: setup %.1f ps at SS, %.1f ps at FF; hold %.1f ps at SS, %.1f ps at FF;\
    worst slew %.1f ps, %d pins over %.0f ps, %d over 320 ps" $step \
    [worst_slack -corner slow -max] [worst_slack -corner fast -max] \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min] $worst $over_target $::slew_target $over_limit]
}

remove_fillers
set top [kit_is_top]
if {!$top} { global_route -start_incremental }
set cells [kit_snapshot]
set held [kit_held_nets]
set replaced [kit_replace_banned $::env(KIT_REPLACEMENTS)]

set hold [kit_hold_for_repairs]

# Extracted parasitics of the frozen database, the same for both corners, since ASAP7 has one set
# of rules. The estimate comes first, so that a net that the repairs change is estimated from its
# placement, at 1.5 times the updated kit's signal capacitance and 1.1 times its resistance, as the
# ECO stage of the flow estimates new wires (eco.tcl).
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -signal -resistance 3.55e-02 -capacitance 2.81e-01
estimate_parasitics -placement
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(KIT_SPEF) }

# The SPEF knows the replaced cells' nets by their old pins, so those nets are estimated too. The
# replacements come before any estimate, because the resizer refuses to start on nets changed
# outside its own edits (EST-0104).
foreach net [kit_signal_nets $replaced] {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} { utl::error FLW 812 "no timing net for [$net getName]" }
  est::estimate_parasitic_net $sta_net
}
kit_timing "replacements, updated kit"

# slew, then setup and hold where they fall below their targets with a few ps to spare
# The slice's timing view carries no slew limit on its inputs, so at the top the kit's 320 ps is
# set as the design's own, as in the flow's ECO stage (eco.tcl, design review K14).
if {$top} { set_max_transition 320 [current_design] }
repair_design -slew_margin [expr {100.0 * (1.0 - $slew_target / 320.0)}] -cap_margin $cap_margin
kit_timing "slew repair"
if {$top} {
  source $::env(MXQ_FLOW)/common/slew_split.tcl
  set split [slew_split $slew_target BUFx12f_ASAP7_75t_R kit_slew]
  kit_timing "slew buffers ($split)"
}
repair_timing -setup -setup_margin $setup_margin
kit_timing "setup repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
kit_timing "hold repair"

kit_release_after_repairs $hold
set changed [kit_changed_since $cells]
kit_legalize $changed

# what changed, by kind
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    continue
  }
  lassign [dict get $cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
utl::info FLW 811 "instances against the frozen database: $added added, $resized resized, $moved moved"

# The detailed route runs in a session of its own (eco_kit_route.tcl): with the timing data of this
# session loaded, it took 17.4 GB.
if {$top} {
  kit_global_route_wireless [kit_changed_nets $changed]
} else {
  kit_global_route [kit_changed_nets $changed]
}
kit_check_held $held "repairs and global route"
write_db $::env(RESULTS_DIR)/5_4_kit_placed.odb
