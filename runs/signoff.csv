name,figure,value
jdec,bench_correction_bit_cycles,1
jdec,bench_dc_refinement_block_cycles,3.5
jdec,bench_idct_columns,4
jdec,bench_output_block_cycles,15.745
jdec,bench_symbol_cycles,2
jdec,cell_area_um2,15563.6
jdec,core_area_um2,42540.9
jdec,die_area_um2,44808.4
jdec,excepted_endpoints,488
jdec,exceptions,19
jdec,hold_slack_ns,0.01091
jdec,max_delays_ns,1.111
jdec,output_block_rate,62.98
jdec,period_ns,1.111
jdec,power_mw,58.1242
jdec,setup_slack_ns,0.055865
jdec,synth_cells,92165
jdec,timed_endpoints,78309
jdec,wire_length_um,809093
jdec_eco,bench_correction_bit_cycles,1
jdec_eco,bench_dc_refinement_block_cycles,3.5
jdec_eco,bench_idct_columns,4
jdec_eco,bench_output_block_cycles,15.745
jdec_eco,bench_symbol_cycles,2
jdec_eco,cell_area_um2,15569.1
jdec_eco,core_area_um2,42540.9
jdec_eco,die_area_um2,44808.4
jdec_eco,excepted_endpoints,488
jdec_eco,exceptions,19
jdec_eco,hold_slack_ns,0.007779
jdec_eco,max_delays_ns,1.111
jdec_eco,output_block_rate,62.98
jdec_eco,period_ns,1.111
jdec_eco,power_mw,58.1367
jdec_eco,setup_slack_ns,0.055865
jdec_eco,synth_cells,92785
jdec_eco,timed_endpoints,78325
jdec_eco,wire_length_um,810395
