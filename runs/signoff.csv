name,figure,value
jdec,bench_correction_bit_cycles,1
jdec,bench_dc_refinement_block_cycles,3.5
jdec,bench_idct_columns,4
jdec,bench_output_block_cycles,15.745
jdec,bench_symbol_cycles,2
jdec,cell_area_um2,16128.5
jdec,core_area_um2,42540.9
jdec,die_area_um2,44808.4
jdec,excepted_endpoints,490
jdec,exceptions,19
jdec,hold_slack_ns,0.011978
jdec,max_delays_ns,1.111
jdec,output_block_rate,62.98
jdec,period_ns,1.111
jdec,power_mw,27.867
jdec,setup_slack_ns,0.158427
jdec,synth_cells,94079
jdec,timed_endpoints,78391
jdec,wire_length_um,817932
jdec_1ghz,bench_correction_bit_cycles,1
jdec_1ghz,bench_dc_refinement_block_cycles,3.5
jdec_1ghz,bench_idct_columns,4
jdec_1ghz,bench_output_block_cycles,15.745
jdec_1ghz,bench_symbol_cycles,2
jdec_1ghz,cell_area_um2,16128.5
jdec_1ghz,core_area_um2,42540.9
jdec_1ghz,die_area_um2,44808.4
jdec_1ghz,excepted_endpoints,490
jdec_1ghz,exceptions,19
jdec_1ghz,hold_slack_ns,0.011978
jdec_1ghz,max_delays_ns,1
jdec_1ghz,output_block_rate,62.98
jdec_1ghz,period_ns,1
jdec_1ghz,power_mw,28.7625
jdec_1ghz,setup_slack_ns,0.047427
jdec_1ghz,synth_cells,94079
jdec_1ghz,timed_endpoints,78391
jdec_1ghz,wire_length_um,817932
