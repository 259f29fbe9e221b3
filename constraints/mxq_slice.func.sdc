# mxq_slice functional mode, in ps and fF

# clk
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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
# fakeram_256x64 has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port budgets, from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north face: the access side, reset and slice index from the top's registers above the slice
# (flow/README.rst derives 500 ps)
set north_inputs [get_ports -filter "direction == input" {acc_* rst_n slice_index*}]
set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 500 [get_ports acc_rdata*]
set_output_delay {*}$outside -min 0 [get_ports acc_rdata*]

# engine lane pins that the top also reads or drives enter on the north face, after the
# engine budget and a crossing of the slice on M7 (flow/README.rst)
set shared_lane [get_ports {eng_row_ready* eng_row_valid eng_row_slot*}]
set_input_delay {*}$outside -max 550 $shared_lane
set_input_delay {*}$outside -min 0 $shared_lane

# south face: the rest of the engine lane, through the top's port buffers in the strip of rows
# under the slice. The engine's 450 ps at the top's port, plus the port buffer and about 4 um of
# wire (under 25 ps at SS), gives 480 ps at the slice's pin.
set south_inputs [get_ports {eng_row_write eng_row_index* eng_wdata*}]
set_input_delay {*}$outside -max 480 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set south_outputs [get_ports {eng_rdata* eng_rdata_valid}]
set_output_delay {*}$outside -max 480 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# scan
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
