name,figure,value
lovell_toe,bench_cycles_per_segment,16
lovell_toe,bench_dependent_alu_cycles,1
lovell_toe,bench_header_to_context_cycles,6
lovell_toe,bench_slots,6
lovell_toe,cell_area_um2,6166.68
lovell_toe,core_area_um2,26335.9
lovell_toe,die_area_um2,27216
lovell_toe,excepted_endpoints,9778
lovell_toe,exceptions,13
lovell_toe,hold_slack_ns,0.00591
lovell_toe,max_delays_ns,1
lovell_toe,period_ns,1.111
lovell_toe,power_mw,86.0506
lovell_toe,setup_slack_ns,0.065483
lovell_toe,synth_cells,27080
lovell_toe,throughput_excess_cycles,-21.12
lovell_toe,timed_endpoints,49347
lovell_toe,wire_length_um,417044
lovell_toe_1ghz,bench_cycles_per_segment,16
lovell_toe_1ghz,bench_dependent_alu_cycles,1
lovell_toe_1ghz,bench_header_to_context_cycles,6
lovell_toe_1ghz,bench_slots,6
lovell_toe_1ghz,cell_area_um2,6206.98
lovell_toe_1ghz,core_area_um2,26335.9
lovell_toe_1ghz,die_area_um2,27216
lovell_toe_1ghz,excepted_endpoints,9778
lovell_toe_1ghz,exceptions,13
lovell_toe_1ghz,hold_slack_ns,0.00354
lovell_toe_1ghz,max_delays_ns,1
lovell_toe_1ghz,period_ns,1
lovell_toe_1ghz,power_mw,95.6493
lovell_toe_1ghz,setup_slack_ns,0.029037
lovell_toe_1ghz,synth_cells,27076
lovell_toe_1ghz,throughput_excess_cycles,-21.12
lovell_toe_1ghz,timed_endpoints,49347
lovell_toe_1ghz,wire_length_um,424263
lovell_toe_2to1,bench_cycles_per_segment,16
lovell_toe_2to1,bench_dependent_alu_cycles,1
lovell_toe_2to1,bench_header_to_context_cycles,6
lovell_toe_2to1,bench_slots,6
lovell_toe_2to1,cell_area_um2,6073.15
lovell_toe_2to1,core_area_um2,26335.1
lovell_toe_2to1,die_area_um2,27083.4
lovell_toe_2to1,excepted_endpoints,9778
lovell_toe_2to1,exceptions,13
lovell_toe_2to1,hold_slack_ns,0.009173
lovell_toe_2to1,max_delays_ns,1
lovell_toe_2to1,period_ns,1.111
lovell_toe_2to1,power_mw,85.9509
lovell_toe_2to1,setup_slack_ns,0.090744
lovell_toe_2to1,synth_cells,27080
lovell_toe_2to1,throughput_excess_cycles,-21.12
lovell_toe_2to1,timed_endpoints,49347
lovell_toe_2to1,wire_length_um,407210
lovell_toe_eco1,bench_cycles_per_segment,16
lovell_toe_eco1,bench_dependent_alu_cycles,1
lovell_toe_eco1,bench_header_to_context_cycles,6
lovell_toe_eco1,bench_slots,6
lovell_toe_eco1,cell_area_um2,6069.92
lovell_toe_eco1,core_area_um2,26335.9
lovell_toe_eco1,die_area_um2,27216
lovell_toe_eco1,excepted_endpoints,9668
lovell_toe_eco1,exceptions,13
lovell_toe_eco1,hold_slack_ns,0.007251
lovell_toe_eco1,max_delays_ns,1
lovell_toe_eco1,period_ns,1.111
lovell_toe_eco1,power_mw,85.8563
lovell_toe_eco1,setup_slack_ns,0.050102
lovell_toe_eco1,synth_cells,26493
lovell_toe_eco1,throughput_excess_cycles,-21.12
lovell_toe_eco1,timed_endpoints,48799
lovell_toe_eco1,wire_length_um,436144
lovell_toe_eco2,bench_cycles_per_segment,16
lovell_toe_eco2,bench_dependent_alu_cycles,1
lovell_toe_eco2,bench_header_to_context_cycles,6
lovell_toe_eco2,bench_slots,6
lovell_toe_eco2,cell_area_um2,6069.92
lovell_toe_eco2,core_area_um2,26335.9
lovell_toe_eco2,die_area_um2,27216
lovell_toe_eco2,excepted_endpoints,9668
lovell_toe_eco2,exceptions,13
lovell_toe_eco2,hold_slack_ns,0.007251
lovell_toe_eco2,max_delays_ns,1
lovell_toe_eco2,period_ns,1.111
lovell_toe_eco2,power_mw,85.8564
lovell_toe_eco2,setup_slack_ns,0.050102
lovell_toe_eco2,synth_cells,26493
lovell_toe_eco2,throughput_excess_cycles,-21.12
lovell_toe_eco2,timed_endpoints,48799
lovell_toe_eco2,wire_length_um,436144
