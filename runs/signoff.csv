name,figure,value
violane_rfr,bench_ack_delay_max,38
violane_rfr,bench_ack_offsets_covered,129
violane_rfr,bench_ack_wait_max,21
violane_rfr,bench_ack_wait_max_at_loss_rate,87
violane_rfr,bench_ack_wait_max_back_to_back,53
violane_rfr,bench_acks_per_kcycle_sustained,62
violane_rfr,bench_acks_per_kcycle_workload,62
violane_rfr,bench_cycles,13250
violane_rfr,bench_live_packets_window_end,6
violane_rfr,bench_loss_port_idle_cycles,0
violane_rfr,bench_loss_port_starved_cycles,0
violane_rfr,bench_reclaim_descriptors_per_kcycle,552
violane_rfr,bench_send_beats_per_kcycle_32,562
violane_rfr,bench_send_beats_per_kcycle_8,1000
violane_rfr,bench_send_beats_per_kcycle_sustained,250
violane_rfr,bench_send_beats_per_kcycle_workload,986
violane_rfr,bench_send_stall_max,6
violane_rfr,bench_walks_per_kcycle,1000
violane_rfr,bench_walks_per_kcycle_backlogged,981
violane_rfr,bench_walks_per_kcycle_one_frame,498
violane_rfr,bench_walks_per_kcycle_send_fed,1000
violane_rfr,cell_area_um2,15331.7
violane_rfr,core_area_um2,56189.1
violane_rfr,die_area_um2,57226.6
violane_rfr,excepted_endpoints,956
violane_rfr,exceptions,14
violane_rfr,hold_slack_ns,0.008117
violane_rfr,max_delays_ns,1
violane_rfr,period_ns,1.111
violane_rfr,power_mw,121.514
violane_rfr,setup_slack_ns,0.0238
violane_rfr,synth_cells,79962
violane_rfr,timed_endpoints,89128
violane_rfr,wire_length_um,1.32908e+06
violane_rfr_eco1,bench_ack_delay_max,38
violane_rfr_eco1,bench_ack_offsets_covered,129
violane_rfr_eco1,bench_ack_wait_max,21
violane_rfr_eco1,bench_ack_wait_max_at_loss_rate,87
violane_rfr_eco1,bench_ack_wait_max_back_to_back,53
violane_rfr_eco1,bench_acks_per_kcycle_sustained,62
violane_rfr_eco1,bench_acks_per_kcycle_workload,62
violane_rfr_eco1,bench_apb_core_access_wait_max,4
violane_rfr_eco1,bench_cycles,13250
violane_rfr_eco1,bench_forgotten_ranges,0
violane_rfr_eco1,bench_live_packets_window_end,6
violane_rfr_eco1,bench_loss_port_idle_cycles,0
violane_rfr_eco1,bench_loss_port_starved_cycles,0
violane_rfr_eco1,bench_reclaim_descriptors_per_kcycle,552
violane_rfr_eco1,bench_send_beats_per_kcycle_32,562
violane_rfr_eco1,bench_send_beats_per_kcycle_8,1000
violane_rfr_eco1,bench_send_beats_per_kcycle_sustained,250
violane_rfr_eco1,bench_send_beats_per_kcycle_workload,986
violane_rfr_eco1,bench_send_stall_max,6
violane_rfr_eco1,bench_stab_cmd_wait_max,5
violane_rfr_eco1,bench_stab_cmd_wait_max_quiet,4
violane_rfr_eco1,bench_walks_per_kcycle,1000
violane_rfr_eco1,bench_walks_per_kcycle_backlogged,981
violane_rfr_eco1,bench_walks_per_kcycle_commands,970
violane_rfr_eco1,bench_walks_per_kcycle_one_frame,498
violane_rfr_eco1,bench_walks_per_kcycle_send_fed,1000
violane_rfr_eco1,cell_area_um2,16271.1
violane_rfr_eco1,core_area_um2,56189.1
violane_rfr_eco1,die_area_um2,57226.6
violane_rfr_eco1,excepted_endpoints,956
violane_rfr_eco1,exceptions,14
violane_rfr_eco1,hold_slack_ns,0.010908
violane_rfr_eco1,max_delays_ns,1
violane_rfr_eco1,period_ns,1.111
violane_rfr_eco1,power_mw,122.793
violane_rfr_eco1,setup_slack_ns,0.023666
violane_rfr_eco1,synth_cells,83629
violane_rfr_eco1,timed_endpoints,91696
violane_rfr_eco1,wire_length_um,1.40969e+06
