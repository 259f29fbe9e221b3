name,figure,value
mxq_slice,bench_cycles,4929
mxq_slice,bench_engine_bytes_per_cycle,57.05
mxq_slice,bench_row_bytes_per_cycle,53.86
mxq_slice,bench_transposed_bytes_per_cycle,30.06
mxq_slice,cell_area_um2,5819.72
mxq_slice,core_area_um2,15025.9
mxq_slice,die_area_um2,15560.1
mxq_slice,excepted_endpoints,0
mxq_slice,exceptions,4
mxq_slice,hold_slack_ns,0.012777
mxq_slice,period_ns,1.111
mxq_slice,power_mw,34.8916
mxq_slice,setup_slack_ns,0.098395
mxq_slice,synth_cells,41052
mxq_slice,timed_endpoints,23580
mxq_slice,wire_length_um,361693
