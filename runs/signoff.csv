name,figure,value
jdec,bench_correction_bit_cycles,1
jdec,bench_dc_refinement_block_cycles,1.5
jdec,bench_idct_columns,4
jdec,bench_output_block_cycles,15.745
jdec,bench_short_correction_bit_cycles,1
jdec,bench_short_correction_bit_cycles_dense_3_beats_4_bits_all_latency20,1
jdec,bench_short_correction_bit_cycles_dense_3_beats_4_bits_all_latency4,1
jdec,bench_short_correction_bit_cycles_dense_3_beats_4_bits_half_latency20,1
jdec,bench_short_correction_bit_cycles_dense_3_beats_4_bits_half_latency4,1
jdec,bench_short_correction_bit_cycles_dense_3_beats_6_bits_all_latency20,1
jdec,bench_short_correction_bit_cycles_dense_3_beats_6_bits_all_latency4,1
jdec,bench_short_correction_bit_cycles_dense_3_beats_6_bits_half_latency20,1
jdec,bench_short_correction_bit_cycles_dense_3_beats_6_bits_half_latency4,1
jdec,bench_short_correction_bit_cycles_dense_4_beats_5_bits_all_latency20,1
jdec,bench_short_correction_bit_cycles_dense_4_beats_5_bits_all_latency4,1
jdec,bench_short_correction_bit_cycles_dense_4_beats_5_bits_half_latency20,1
jdec,bench_short_correction_bit_cycles_dense_4_beats_5_bits_half_latency4,1
jdec,bench_short_correction_bit_cycles_dense_4_beats_6_bits_all_latency20,1
jdec,bench_short_correction_bit_cycles_dense_4_beats_6_bits_all_latency4,1
jdec,bench_short_correction_bit_cycles_dense_4_beats_6_bits_half_latency20,1
jdec,bench_short_correction_bit_cycles_dense_4_beats_6_bits_half_latency4,1
jdec,bench_short_correction_bit_cycles_dense_7_beats_8_bits_all_latency20,1
jdec,bench_short_correction_bit_cycles_dense_7_beats_8_bits_all_latency4,1
jdec,bench_short_correction_bit_cycles_dense_7_beats_8_bits_half_latency20,1
jdec,bench_short_correction_bit_cycles_dense_7_beats_8_bits_half_latency4,1
jdec,bench_short_correction_bit_cycles_dense_7_beats_9_bits_all_latency20,1
jdec,bench_short_correction_bit_cycles_dense_7_beats_9_bits_all_latency4,1
jdec,bench_short_correction_bit_cycles_dense_7_beats_9_bits_half_latency20,1
jdec,bench_short_correction_bit_cycles_dense_7_beats_9_bits_half_latency4,1
jdec,bench_short_correction_bit_cycles_dense_8_beats_10_bits_all_latency20,1
jdec,bench_short_correction_bit_cycles_dense_8_beats_10_bits_all_latency4,1
jdec,bench_short_correction_bit_cycles_dense_8_beats_10_bits_half_latency20,1
jdec,bench_short_correction_bit_cycles_dense_8_beats_10_bits_half_latency4,1
jdec,bench_short_correction_bit_cycles_dense_8_beats_9_bits_all_latency20,1
jdec,bench_short_correction_bit_cycles_dense_8_beats_9_bits_all_latency4,1
jdec,bench_short_correction_bit_cycles_dense_8_beats_9_bits_half_latency20,1
jdec,bench_short_correction_bit_cycles_dense_8_beats_9_bits_half_latency4,1
jdec,bench_short_correction_bit_cycles_dense_latency20,1
jdec,bench_short_correction_bit_cycles_dense_latency4,1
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
jdec,cell_area_um2,17489.9
jdec,core_area_um2,42540.9
jdec,die_area_um2,44808.4
jdec,excepted_endpoints,488
jdec,exceptions,19
jdec,hold_slack_ns,0.011548
jdec,max_delays_ns,1.111
jdec,output_block_rate,62.98
jdec,period_ns,1.111
jdec,power_mw,29.2777
jdec,setup_slack_ns,0.098837
jdec,synth_cells,101639
jdec,timed_endpoints,85149
jdec,wire_length_um,913564
jdec_1ghz,bench_correction_bit_cycles,1
jdec_1ghz,bench_dc_refinement_block_cycles,1.5
jdec_1ghz,bench_idct_columns,4
jdec_1ghz,bench_output_block_cycles,15.745
jdec_1ghz,bench_short_correction_bit_cycles,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_3_beats_4_bits_all_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_3_beats_4_bits_all_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_3_beats_4_bits_half_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_3_beats_4_bits_half_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_3_beats_6_bits_all_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_3_beats_6_bits_all_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_3_beats_6_bits_half_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_3_beats_6_bits_half_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_4_beats_5_bits_all_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_4_beats_5_bits_all_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_4_beats_5_bits_half_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_4_beats_5_bits_half_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_4_beats_6_bits_all_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_4_beats_6_bits_all_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_4_beats_6_bits_half_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_4_beats_6_bits_half_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_7_beats_8_bits_all_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_7_beats_8_bits_all_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_7_beats_8_bits_half_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_7_beats_8_bits_half_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_7_beats_9_bits_all_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_7_beats_9_bits_all_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_7_beats_9_bits_half_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_7_beats_9_bits_half_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_8_beats_10_bits_all_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_8_beats_10_bits_all_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_8_beats_10_bits_half_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_8_beats_10_bits_half_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_8_beats_9_bits_all_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_8_beats_9_bits_all_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_8_beats_9_bits_half_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_8_beats_9_bits_half_latency4,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_latency20,1
jdec_1ghz,bench_short_correction_bit_cycles_dense_latency4,1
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
jdec_1ghz,cell_area_um2,17489.9
jdec_1ghz,core_area_um2,42540.9
jdec_1ghz,die_area_um2,44808.4
jdec_1ghz,excepted_endpoints,488
jdec_1ghz,exceptions,19
jdec_1ghz,hold_slack_ns,0.011548
jdec_1ghz,max_delays_ns,1
jdec_1ghz,output_block_rate,62.98
jdec_1ghz,period_ns,1
jdec_1ghz,power_mw,30.2688
jdec_1ghz,setup_slack_ns,0.019509
jdec_1ghz,synth_cells,101639
jdec_1ghz,timed_endpoints,85149
jdec_1ghz,wire_length_um,913564
