name,figure,value
kembs_crs,bench_apb_edges_after_core_reset,7
kembs_crs,bench_bist_cycles,2570
kembs_crs,bench_culled_prims_per_cycle,130
kembs_crs,bench_cycles,3977
kembs_crs,bench_draw_segs_16_prims_per_cycle,4
kembs_crs,bench_draw_segs_8_prims_per_cycle,4
kembs_crs,bench_full_ring_credit_beat,4095
kembs_crs,bench_instance_segs_16_prims_per_cycle,4
kembs_crs,bench_instance_segs_32_prims_per_cycle,4
kembs_crs,bench_instance_segs_64_prims_per_cycle,4
kembs_crs,bench_instance_segs_9_prims_per_cycle,4
kembs_crs,bench_latency_cycles,13
kembs_crs,bench_pair_prims_per_cycle,4
kembs_crs,bench_pairs_0_0_0_0_20_prims_per_cycle,4
kembs_crs,bench_pairs_0_0_0_16_prims_per_cycle,4
kembs_crs,bench_pairs_0_0_12_4_prims_per_cycle,4
kembs_crs,bench_pairs_0_1_2_13_prims_per_cycle,3.938
kembs_crs,bench_pairs_0_3_9_prims_per_cycle,3.959
kembs_crs,bench_pairs_0_8_prims_per_cycle,4
kembs_crs,bench_pairs_1_1_1_13_prims_per_cycle,3.908
kembs_crs,bench_pairs_1_2_9_prims_per_cycle,3.918
kembs_crs,bench_pairs_1_7_prims_per_cycle,3.938
kembs_crs,bench_pairs_2_6_2_6_prims_per_cycle,3.969
kembs_crs,bench_pairs_2_6_64_words_prims_per_cycle,3.996
kembs_crs,bench_pairs_2_6_prims_per_cycle,3.938
kembs_crs,bench_pairs_3_0_0_13_prims_per_cycle,3.969
kembs_crs,bench_pairs_3_0_9_prims_per_cycle,3.959
kembs_crs,bench_pairs_3_5_prims_per_cycle,3.938
kembs_crs,bench_pairs_6_2_prims_per_cycle,4
kembs_crs,bench_prims_per_cycle,3.979
kembs_crs,bench_reset_sweep_bist_2_cycles_taken,0
kembs_crs,bench_reset_sweep_bist_5_cycles_taken,0
kembs_crs,bench_reset_sweep_bist_no_error,0
kembs_crs,bench_reset_sweep_bist_pulse_taken,0
kembs_crs,bench_reset_sweep_control_2_cycles_taken,0
kembs_crs,bench_reset_sweep_control_5_cycles_taken,0
kembs_crs,bench_reset_sweep_control_no_error,0
kembs_crs,bench_reset_sweep_control_pulse_taken,0
kembs_crs,bench_reset_sweep_data_set,0
kembs_crs,bench_segs_2_records_16_prims_per_cycle,2.065
kembs_crs,bench_segs_2_records_32_instances_16_prims_per_cycle,2.196
kembs_crs,bench_segs_2_records_32_prims_per_cycle,2.065
kembs_crs,bench_segs_2_records_8_prims_per_cycle,2.065
kembs_crs,bench_short_segs_2_records_10_prims_per_cycle,2.066
kembs_crs,bench_short_segs_2_records_14_prims_per_cycle,2.066
kembs_crs,bench_short_segs_2_records_16_prims_per_cycle,2.065
kembs_crs,bench_short_segs_2_records_20_prims_per_cycle,2.069
kembs_crs,bench_short_segs_2_records_24_prims_per_cycle,2.069
kembs_crs,bench_short_segs_2_records_2_prims_per_cycle,2.169
kembs_crs,bench_short_segs_2_records_32_prims_per_cycle,2.065
kembs_crs,bench_short_segs_2_records_3_prims_per_cycle,2.087
kembs_crs,bench_short_segs_2_records_9_prims_per_cycle,2.049
kembs_crs,bench_short_segs_3_records_10_prims_per_cycle,3.049
kembs_crs,bench_short_segs_3_records_14_prims_per_cycle,3.048
kembs_crs,bench_short_segs_3_records_16_prims_per_cycle,3.048
kembs_crs,bench_short_segs_3_records_20_prims_per_cycle,3.051
kembs_crs,bench_short_segs_3_records_24_prims_per_cycle,3.051
kembs_crs,bench_short_segs_3_records_2_prims_per_cycle,3
kembs_crs,bench_short_segs_3_records_32_prims_per_cycle,3.048
kembs_crs,bench_short_segs_3_records_3_prims_per_cycle,3
kembs_crs,bench_short_segs_3_records_9_prims_per_cycle,3.036
kembs_crs,bench_small_draw_cycles,1.88
kembs_crs,cell_area_um2,10578.3
kembs_crs,core_area_um2,41575.7
kembs_crs,die_area_um2,42514.7
kembs_crs,excepted_endpoints,628
kembs_crs,exceptions,12
kembs_crs,hold_slack_ns,0.008621
kembs_crs,max_delays_ns,11.111
kembs_crs,period_ns,1.111
kembs_crs,power_mw,128.148
kembs_crs,setup_slack_ns,0.042973
kembs_crs,synth_cells,52032
kembs_crs,timed_endpoints,145639
kembs_crs,wire_length_um,581791
kembs_crs_eco,bench_bist_cycles,2570
kembs_crs_eco,bench_culled_prims_per_cycle,128
kembs_crs_eco,bench_cycles,3995
kembs_crs_eco,bench_full_ring_credit_beat,4095
kembs_crs_eco,bench_latency_cycles,13
kembs_crs_eco,bench_pair_prims_per_cycle,3.966
kembs_crs_eco,bench_prims_per_cycle,3.979
kembs_crs_eco,bench_small_draw_cycles,1.97
kembs_crs_eco,cell_area_um2,10594.6
kembs_crs_eco,core_area_um2,41575.7
kembs_crs_eco,die_area_um2,42514.7
kembs_crs_eco,excepted_endpoints,628
kembs_crs_eco,exceptions,12
kembs_crs_eco,hold_slack_ns,0.009269
kembs_crs_eco,max_delays_ns,11.111
kembs_crs_eco,period_ns,1.111
kembs_crs_eco,power_mw,133.578
kembs_crs_eco,setup_slack_ns,0.053315
kembs_crs_eco,synth_cells,46887
kembs_crs_eco,timed_endpoints,139745
kembs_crs_eco,wire_length_um,530072
