name,figure,value
violane_rfr_1ghz,bench_ack_delay_max,27
violane_rfr_1ghz,bench_ack_offsets_covered,128
violane_rfr_1ghz,bench_ack_wait_max,31
violane_rfr_1ghz,bench_ack_wait_max_at_loss_rate,67
violane_rfr_1ghz,bench_ack_wait_max_back_to_back,52
violane_rfr_1ghz,bench_acks_per_kcycle_sustained,62
violane_rfr_1ghz,bench_acks_per_kcycle_workload,62
violane_rfr_1ghz,bench_apb_core_access_wait_max,4
violane_rfr_1ghz,bench_cycles,13254
violane_rfr_1ghz,bench_forgotten_ranges,0
violane_rfr_1ghz,bench_live_packets_window_end,3
violane_rfr_1ghz,bench_loss_port_idle_cycles,339
violane_rfr_1ghz,bench_loss_port_starved_cycles,0
violane_rfr_1ghz,bench_reclaim_descriptors_per_kcycle,544
violane_rfr_1ghz,bench_send_beats_per_kcycle_32,562
violane_rfr_1ghz,bench_send_beats_per_kcycle_8,1000
violane_rfr_1ghz,bench_send_beats_per_kcycle_sustained,250
violane_rfr_1ghz,bench_send_beats_per_kcycle_workload,982
violane_rfr_1ghz,bench_send_stall_max,6
violane_rfr_1ghz,bench_stab_cmd_wait_max,4
violane_rfr_1ghz,bench_stab_cmd_wait_max_quiet,4
violane_rfr_1ghz,bench_walks_per_kcycle,1000
violane_rfr_1ghz,bench_walks_per_kcycle_backlogged,981
violane_rfr_1ghz,bench_walks_per_kcycle_commands,971
violane_rfr_1ghz,bench_walks_per_kcycle_one_frame,498
violane_rfr_1ghz,bench_walks_per_kcycle_send_fed,979
violane_rfr_1ghz,cell_area_um2,15469.2
violane_rfr_1ghz,core_area_um2,56189.1
violane_rfr_1ghz,die_area_um2,57226.6
violane_rfr_1ghz,excepted_endpoints,956
violane_rfr_1ghz,exceptions,14
violane_rfr_1ghz,hold_slack_ns,0.007508
violane_rfr_1ghz,max_delays_ns,1
violane_rfr_1ghz,period_ns,1
violane_rfr_1ghz,power_mw,132.094
violane_rfr_1ghz,setup_slack_ns,0.007912
violane_rfr_1ghz,synth_cells,82207
violane_rfr_1ghz,timed_endpoints,91696
violane_rfr_1ghz,wire_length_um,1.36281e+06
violane_rfr_lp,bench_ack_delay_max,27
violane_rfr_lp,bench_ack_offsets_covered,128
violane_rfr_lp,bench_ack_wait_max,31
violane_rfr_lp,bench_ack_wait_max_at_loss_rate,67
violane_rfr_lp,bench_ack_wait_max_back_to_back,52
violane_rfr_lp,bench_acks_per_kcycle_sustained,62
violane_rfr_lp,bench_acks_per_kcycle_workload,62
violane_rfr_lp,bench_apb_core_access_wait_max,4
violane_rfr_lp,bench_cycles,13254
violane_rfr_lp,bench_forgotten_ranges,0
violane_rfr_lp,bench_live_packets_window_end,3
violane_rfr_lp,bench_loss_port_idle_cycles,339
violane_rfr_lp,bench_loss_port_starved_cycles,0
violane_rfr_lp,bench_reclaim_descriptors_per_kcycle,544
violane_rfr_lp,bench_send_beats_per_kcycle_32,562
violane_rfr_lp,bench_send_beats_per_kcycle_8,1000
violane_rfr_lp,bench_send_beats_per_kcycle_sustained,250
violane_rfr_lp,bench_send_beats_per_kcycle_workload,982
violane_rfr_lp,bench_send_stall_max,6
violane_rfr_lp,bench_stab_cmd_wait_max,4
violane_rfr_lp,bench_stab_cmd_wait_max_quiet,4
violane_rfr_lp,bench_walks_per_kcycle,1000
violane_rfr_lp,bench_walks_per_kcycle_backlogged,981
violane_rfr_lp,bench_walks_per_kcycle_commands,971
violane_rfr_lp,bench_walks_per_kcycle_one_frame,498
violane_rfr_lp,bench_walks_per_kcycle_send_fed,979
violane_rfr_lp,cell_area_um2,15358.8
violane_rfr_lp,core_area_um2,54164.5
violane_rfr_lp,die_area_um2,55183.2
violane_rfr_lp,excepted_endpoints,956
violane_rfr_lp,exceptions,14
violane_rfr_lp,hold_slack_ns,0.0098
violane_rfr_lp,max_delays_ns,1
violane_rfr_lp,period_ns,1
violane_rfr_lp,power_mw,124.745
violane_rfr_lp,setup_slack_ns,0.003302
violane_rfr_lp,synth_cells,76039
violane_rfr_lp,timed_endpoints,93702
violane_rfr_lp,wire_length_um,1.3163e+06
