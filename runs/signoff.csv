name,figure,value
mxq_slice,bench_cycles,5718
mxq_slice,bench_engine_bytes_per_cycle,56.42
mxq_slice,bench_mixed_transposed_bytes_per_cycle,30.06
mxq_slice,bench_row_bytes_per_cycle,53.39
mxq_slice,bench_transposed_bytes_per_cycle,34.93
mxq_slice,cell_area_um2,5855.24
mxq_slice,core_area_um2,15025.9
mxq_slice,die_area_um2,15560.1
mxq_slice,excepted_endpoints,0
mxq_slice,exceptions,4
mxq_slice,hold_slack_ns,0.013466
mxq_slice,period_ns,1.111
mxq_slice,power_mw,35.0221
mxq_slice,setup_slack_ns,0.095927
mxq_slice,synth_cells,41052
mxq_slice,timed_endpoints,23580
mxq_slice,wire_length_um,373463
mxq_slice_eco,bench_cycles,5718
mxq_slice_eco,bench_engine_bytes_per_cycle,56.42
mxq_slice_eco,bench_mixed_transposed_bytes_per_cycle,30.06
mxq_slice_eco,bench_row_bytes_per_cycle,53.39
mxq_slice_eco,bench_transposed_bytes_per_cycle,34.93
mxq_slice_eco,cell_area_um2,5858.61
mxq_slice_eco,core_area_um2,15025.9
mxq_slice_eco,die_area_um2,15560.1
mxq_slice_eco,excepted_endpoints,0
mxq_slice_eco,exceptions,4
mxq_slice_eco,hold_slack_ns,0.014516
mxq_slice_eco,period_ns,1.111
mxq_slice_eco,power_mw,35.202
mxq_slice_eco,setup_slack_ns,0.0701
mxq_slice_eco,synth_cells,41052
mxq_slice_eco,timed_endpoints,23580
mxq_slice_eco,wire_length_um,373494
