name,figure,value
carnedd_rec,bench_demap_lanes,2
carnedd_rec,bench_frame_cycles,20196
carnedd_rec,bench_writeback_cycles,14
carnedd_rec,cell_area_um2,8974.18
carnedd_rec,core_area_um2,35463.1
carnedd_rec,die_area_um2,37125.6
carnedd_rec,excepted_endpoints,0
carnedd_rec,exceptions,2
carnedd_rec,frame_cycle_margin,14900
carnedd_rec,hold_slack_ns,0.007602
carnedd_rec,period_ns,1
carnedd_rec,power_mw,76.7214
carnedd_rec,setup_slack_ns,0.015677
carnedd_rec,synth_cells,60926
carnedd_rec,timed_endpoints,45133
carnedd_rec,wire_length_um,469421
carnedd_rec_eco1,bench_demap_lanes,2
carnedd_rec_eco1,bench_frame_cycles,20196
carnedd_rec_eco1,bench_writeback_cycles,14
carnedd_rec_eco1,cell_area_um2,9032.95
carnedd_rec_eco1,core_area_um2,35463.1
carnedd_rec_eco1,die_area_um2,37125.6
carnedd_rec_eco1,excepted_endpoints,0
carnedd_rec_eco1,exceptions,2
carnedd_rec_eco1,frame_cycle_margin,14900
carnedd_rec_eco1,hold_slack_ns,0.009532
carnedd_rec_eco1,period_ns,1
carnedd_rec_eco1,power_mw,76.8358
carnedd_rec_eco1,setup_slack_ns,0.015637
carnedd_rec_eco1,synth_cells,61662
carnedd_rec_eco1,timed_endpoints,45389
carnedd_rec_eco1,wire_length_um,480714
carnedd_rec_eco2,bench_demap_lanes,2
carnedd_rec_eco2,bench_frame_cycles,20196
carnedd_rec_eco2,bench_writeback_cycles,14
carnedd_rec_eco2,cell_area_um2,9179.98
carnedd_rec_eco2,core_area_um2,35463.1
carnedd_rec_eco2,die_area_um2,37125.6
carnedd_rec_eco2,excepted_endpoints,0
carnedd_rec_eco2,exceptions,2
carnedd_rec_eco2,frame_cycle_margin,14900
carnedd_rec_eco2,hold_slack_ns,0.009541
carnedd_rec_eco2,period_ns,1
carnedd_rec_eco2,power_mw,76.8401
carnedd_rec_eco2,setup_slack_ns,0.015599
carnedd_rec_eco2,synth_cells,61662
carnedd_rec_eco2,timed_endpoints,45389
carnedd_rec_eco2,wire_length_um,481640
carnedd_rec_eco3,bench_demap_lanes,2
carnedd_rec_eco3,bench_frame_cycles,20196
carnedd_rec_eco3,bench_writeback_cycles,14
carnedd_rec_eco3,cell_area_um2,9179.98
carnedd_rec_eco3,core_area_um2,35463.1
carnedd_rec_eco3,die_area_um2,37125.6
carnedd_rec_eco3,excepted_endpoints,0
carnedd_rec_eco3,exceptions,2
carnedd_rec_eco3,frame_cycle_margin,14900
carnedd_rec_eco3,hold_slack_ns,0.009538
carnedd_rec_eco3,period_ns,1
carnedd_rec_eco3,power_mw,76.8413
carnedd_rec_eco3,setup_slack_ns,0.015599
carnedd_rec_eco3,synth_cells,61029
carnedd_rec_eco3,timed_endpoints,45393
carnedd_rec_eco3,wire_length_um,482100
carnedd_rec_eco4,bench_demap_lanes,2
carnedd_rec_eco4,bench_frame_cycles,20196
carnedd_rec_eco4,bench_writeback_cycles,14
carnedd_rec_eco4,cell_area_um2,9061.12
carnedd_rec_eco4,core_area_um2,35463.1
carnedd_rec_eco4,die_area_um2,37125.6
carnedd_rec_eco4,excepted_endpoints,0
carnedd_rec_eco4,exceptions,2
carnedd_rec_eco4,frame_cycle_margin,14900
carnedd_rec_eco4,hold_slack_ns,0.007454
carnedd_rec_eco4,period_ns,1
carnedd_rec_eco4,power_mw,76.91
carnedd_rec_eco4,setup_slack_ns,0.022723
carnedd_rec_eco4,synth_cells,61645
carnedd_rec_eco4,timed_endpoints,45393
carnedd_rec_eco4,wire_length_um,480815
