# Clock groups balanced again on the global routes
# The tree is balanced on the placement estimate, where every clock net below the trunk is
# priced at M5's resistance. On the global routes a leaf net takes its own layers and length, and
# the groups part again: 51.0 ps of skew on the estimate read 63.8 ps on the global routes in
# mxq-cts-10, and 40.5 ps after this step. Each group's run of delay buffers is lengthened or
# shortened until its midpoint meets the others', and the latest groups give up delay buffers of
# their own where they have some, which keeps the insertion from growing. It belongs at the start
# of the global route stage's hook, before the repairs there (MXQ_CTS_REBALANCE in cts.mk).
source [file join [file dirname [info script]] cts_groups.tcl]
set_propagated_clock [all_clocks]
set routing [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
balance_groups "global routes" -global_routing {global_route -start_incremental} \
  [list apply {{routing} { detailed_placement; global_route -end_incremental {*}$routing }} $routing]
report_clock_groups [clock_groups fast] "global routes, FF"
utl::info FLW 981 "$::delay_total delay buffers added on the global routes, less those taken out"
