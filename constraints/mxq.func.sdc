# mxq functional mode, in ps and fF

# clk and hclk
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# test pins
# scan_mode low keeps every flop on its functional reset, scan_en low selects the functional data
# input and closes the clock gates' test enables. The flow leaves both free (MXQ_FLOW_FREE_SCAN) so
# that the shift paths are repaired for hold as well.
if {![info exists ::env(MXQ_FLOW_FREE_SCAN)]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeregfile_64x64 has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# port budgets, from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set host_outside [at_mean_arrival hclk]

# core queues
set core_inputs [get_ports -filter "direction == input" cq_*]
set_input_delay {*}$outside -max 600 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" cq_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" cq_*]

# L2
set l2_inputs [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$outside -max 550 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 550 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" l2_*]

# engine commands and lanes
set engine_inputs [get_ports -filter "direction == input" eng_*]
set_input_delay {*}$outside -max 450 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" eng_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" eng_*]

# AHB-Lite, against hclk
set host_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$host_outside -max 1250 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 1250 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$host_outside -min 0 [get_ports -filter "direction == output" ahb_*]

# scan
# The chain ports keep the 600 ps of other ports in this mode, which is tighter than shift's 4 ns,
# so the flow repairs them here for both modes. Chains 0 to 19 run on clk, chain 20 on hclk.
set clock_scan_in {}
set clock_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clock_scan_in "scan_in\[$chain\]"
  lappend clock_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 600 [get_ports $clock_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clock_scan_in]
set_output_delay {*}$outside -max 600 [get_ports $clock_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clock_scan_out]
set_input_delay {*}$host_outside -max 600 [get_ports {scan_in[20]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$host_outside -max 600 [get_ports {scan_out[20]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[20]}]
# Sign-off holds scan_en and scan_mode by case analysis in every mode, so no path starts at them.
# The flow leaves them free without an input delay, which keeps the scan enable tree (about 12,000
# pins) out of setup repair at the functional period, while repair_design still sizes it.
if {![info exists ::env(MXQ_FLOW_FREE_SCAN)]} {
  set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
}

# resets
# rst_n and hresetn are asynchronous and each enters reset synchronizers in both domains, so they
# are bounded to one clk period from the pin instead of timed against a clock. They get no input
# delay, because the bound would then count from the clock edge 600 ps before the pin. Outside
# scan_mode each pin reaches only its synchronizers' first two flops (mxq_reset_sync).
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clk and hclk crossing
# The AHB handshake toggles cross through two-flop synchronizers, and the address, write data and
# read data registers are held stable while a toggle is in flight. Every path between the clocks
# is therefore bounded to one clk period, so the held data settles before the toggle lands.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
