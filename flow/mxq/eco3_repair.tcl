# Third ECO round of the top, second session: repairs on the second round's routed database
# (5_6_eco2.odb) and its extracted wires (eco3_extract.tcl), with the slice read through its views
# whose input constraints are tables of the arriving slew (SLICE_RESULTS names them). Writes
# 5_6_eco3_placed.odb, whose changed nets have new guides and no wires, for eco3_route.tcl.
#
# The slice's earlier views gave each input one constraint, at no input slew, so every repair
# before this round read the slice inputs up to 49 ps more kindly than flat timing did (setup
# -21.3 ps at SS at one of them in mxq-final-7). And the second round's detailed route laid some
# repeater and store merge nets longer than its repair had estimated: 16 pins over 320 ps, up to
# 492 ps. This round repairs both on the extracted wires and routes what it changes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MXQ_FLOW)/common/vt_setup.tcl
source $::env(MXQ_FLOW)/common/slew_split.tcl
source $::env(MXQ_FLOW)/kit/replace.tcl
read_routed_timing 5_6_eco2.odb $::env(OBJECTS_DIR)/eco3_timing.spef $::env(MXQ_FLOW)/mxq/legal_names.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
timing_line "extracted"

# Setup first by threshold voltage, which changes no wire, keeping 15 ps of hold. The swaps come
# before the estimate below, since the resizer refuses to start on cells changed outside its own
# edits (EST-0104).
lassign [setup_by_threshold $::env(SETUP_SLACK_MARGIN) 40 15.0 $::env(DONT_USE_CELLS)] swapped held_back
utl::info FLW 861 "$swapped cells to SLVT for setup, $held_back choices kept back by hold"

# The extracted wires, with a changed net estimated from placement at 1.5 times the platform's
# signal capacitance and 1.1 times its resistance, as the earlier rounds estimate new wires.
set_wire_rc -signal -resistance 3.55e-02 -capacitance 2.60e-01
estimate_parasitics -placement
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(OBJECTS_DIR)/eco3_timing.spef }
timing_line "extracted, new nets estimated"

set cells [kit_snapshot]
set held [kit_held_nets]
set hold [kit_hold_for_repairs]

# Slew to 280 ps, 12.5% under the kit's 320 ps, which is also the design's limit on the slice
# inputs (design review K14): by the resizer on its estimates, then by a buffer on each net that
# the extracted wire still leaves over it. The second round's detailed route took nets repaired
# to 296 ps on their estimates up to 492 ps, so the new nets keep more room.
set_max_transition 320 [current_design]
repair_design -slew_margin 12.5
timing_line "slew repair"
set split [slew_split 280.0 BUFx12f_ASAP7_75t_R eco3_slew]
timing_line "slew buffers ($split)"

# what is left of setup by the resizer, then hold, both to the flow's margins, since every signal
# net is routed in detail again and the fourth session repairs by threshold voltage alone
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
timing_line "setup repair"
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
timing_line "hold repair"
report_check_types -max_slew -violators -verbose > $::env(REPORTS_DIR)/5_6_eco3_repair_slew.rpt

kit_release_after_repairs $hold

# the changed cells legalized alone, and their nets routed globally with the other wires kept
set changed [kit_changed_since $cells]
utl::info FLW 862 "[llength $changed] cells added, resized or moved"
kit_legalize $changed
kit_global_route_wireless [kit_changed_nets $changed]
kit_check_held $held "repairs and global route"
write_db $::env(RESULTS_DIR)/5_6_eco3_placed.odb
