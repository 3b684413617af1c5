name,figure,value
jdec,bench_correction_bit_cycles,1
jdec,bench_dc_refinement_block_cycles,1.5
jdec,bench_idct_columns,4
jdec,bench_output_block_cycles,15.745
jdec,bench_short_correction_bit_cycles,1
jdec,bench_short_correction_bit_cycles_refine_30_latency20,1
jdec,bench_short_correction_bit_cycles_refine_30_latency4,1
jdec,bench_short_correction_bit_cycles_refine_63_latency20,1
jdec,bench_short_correction_bit_cycles_refine_63_latency4,1
jdec,bench_short_correction_bit_cycles_refine_7_four_bits_latency20,1
jdec,bench_short_correction_bit_cycles_refine_7_four_bits_latency4,1
jdec,bench_short_correction_bit_cycles_refine_7_latency20,1
jdec,bench_short_correction_bit_cycles_refine_7_latency4,1
jdec,bench_short_correction_bit_cycles_refine_7_three_bits_latency20,1
jdec,bench_short_correction_bit_cycles_refine_7_three_bits_latency4,1
jdec,bench_short_correction_bit_cycles_refine_7_two_bits_latency20,1
jdec,bench_short_correction_bit_cycles_refine_7_two_bits_latency4,1
jdec,bench_short_symbol_cycles,2
jdec,bench_short_symbol_cycles_eob_latency20,2
jdec,bench_short_symbol_cycles_eob_latency4,2
jdec,bench_short_symbol_cycles_one_coefficient_band_latency20,2
jdec,bench_short_symbol_cycles_one_coefficient_band_latency4,2
jdec,bench_short_symbol_cycles_one_coefficient_latency20,2
jdec,bench_short_symbol_cycles_one_coefficient_latency4,2
jdec,bench_short_symbol_cycles_refine_new_7_latency20,2
jdec,bench_short_symbol_cycles_refine_new_7_latency4,2
jdec,bench_short_symbol_cycles_refine_new_band_10_latency20,2
jdec,bench_short_symbol_cycles_refine_new_band_10_latency4,2
jdec,bench_short_symbol_cycles_refine_new_band_46_latency20,2
jdec,bench_short_symbol_cycles_refine_new_band_46_latency4,2
jdec,bench_symbol_cycles,2
jdec,cell_area_um2,17576.7
jdec,core_area_um2,42540.9
jdec,die_area_um2,44808.4
jdec,excepted_endpoints,488
jdec,exceptions,19
jdec,hold_slack_ns,0.011653
jdec,max_delays_ns,1.111
jdec,output_block_rate,62.98
jdec,period_ns,1.111
jdec,power_mw,29.0593
jdec,setup_slack_ns,0.083097
jdec,synth_cells,101929
jdec,timed_endpoints,84977
jdec,wire_length_um,849114
jdec_1ghz,bench_correction_bit_cycles,1
jdec_1ghz,bench_dc_refinement_block_cycles,1.5
jdec_1ghz,bench_idct_columns,4
jdec_1ghz,bench_output_block_cycles,15.745
jdec_1ghz,bench_short_correction_bit_cycles,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_30_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_30_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_63_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_63_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_7_four_bits_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_7_four_bits_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_7_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_7_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_7_three_bits_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_7_three_bits_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_7_two_bits_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_refine_7_two_bits_latency4,1
jdec_1ghz,bench_short_symbol_cycles,2
jdec_1ghz,bench_short_symbol_cycles_eob_latency20,2
jdec_1ghz,bench_short_symbol_cycles_eob_latency4,2
jdec_1ghz,bench_short_symbol_cycles_one_coefficient_band_latency20,2
jdec_1ghz,bench_short_symbol_cycles_one_coefficient_band_latency4,2
jdec_1ghz,bench_short_symbol_cycles_one_coefficient_latency20,2
jdec_1ghz,bench_short_symbol_cycles_one_coefficient_latency4,2
jdec_1ghz,bench_short_symbol_cycles_refine_new_7_latency20,2
jdec_1ghz,bench_short_symbol_cycles_refine_new_7_latency4,2
jdec_1ghz,bench_short_symbol_cycles_refine_new_band_10_latency20,2
jdec_1ghz,bench_short_symbol_cycles_refine_new_band_10_latency4,2
jdec_1ghz,bench_short_symbol_cycles_refine_new_band_46_latency20,2
jdec_1ghz,bench_short_symbol_cycles_refine_new_band_46_latency4,2
jdec_1ghz,bench_symbol_cycles,2
jdec_1ghz,cell_area_um2,17576.7
jdec_1ghz,core_area_um2,42540.9
jdec_1ghz,die_area_um2,44808.4
jdec_1ghz,excepted_endpoints,488
jdec_1ghz,exceptions,19
jdec_1ghz,hold_slack_ns,0.011653
jdec_1ghz,max_delays_ns,1
jdec_1ghz,output_block_rate,62.98
jdec_1ghz,period_ns,1
jdec_1ghz,power_mw,30.0327
jdec_1ghz,setup_slack_ns,0.016497
jdec_1ghz,synth_cells,101929
jdec_1ghz,timed_endpoints,84977
jdec_1ghz,wire_length_um,849114
