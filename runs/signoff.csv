name,figure,value
lovell_toe,bench_cycles_per_segment,16
lovell_toe,bench_dependent_alu_cycles,1
lovell_toe,bench_header_to_context_cycles,6
lovell_toe,bench_slots,6
lovell_toe,cell_area_um2,6116.82
lovell_toe,core_area_um2,26335.9
lovell_toe,die_area_um2,27216
lovell_toe,excepted_endpoints,9766
lovell_toe,exceptions,13
lovell_toe,hold_slack_ns,0.008359
lovell_toe,max_delays_ns,1
lovell_toe,period_ns,1.111
lovell_toe,power_mw,86.1738
lovell_toe,setup_slack_ns,0.080449
lovell_toe,synth_cells,27007
lovell_toe,throughput_excess_cycles,-21.12
lovell_toe,timed_endpoints,49287
lovell_toe,wire_length_um,416503
lovell_toe_1ghz,bench_cycles_per_segment,16
lovell_toe_1ghz,bench_dependent_alu_cycles,1
lovell_toe_1ghz,bench_header_to_context_cycles,6
lovell_toe_1ghz,bench_slots,6
lovell_toe_1ghz,cell_area_um2,6229.32
lovell_toe_1ghz,core_area_um2,26335.9
lovell_toe_1ghz,die_area_um2,27216
lovell_toe_1ghz,excepted_endpoints,9766
lovell_toe_1ghz,exceptions,13
lovell_toe_1ghz,hold_slack_ns,0.008306
lovell_toe_1ghz,max_delays_ns,1
lovell_toe_1ghz,period_ns,1
lovell_toe_1ghz,power_mw,95.4314
lovell_toe_1ghz,setup_slack_ns,0.038859
lovell_toe_1ghz,synth_cells,27004
lovell_toe_1ghz,throughput_excess_cycles,-21.12
lovell_toe_1ghz,timed_endpoints,49287
lovell_toe_1ghz,wire_length_um,415663
lovell_toe_2to1,bench_cycles_per_segment,16
lovell_toe_2to1,bench_dependent_alu_cycles,1
lovell_toe_2to1,bench_header_to_context_cycles,6
lovell_toe_2to1,bench_slots,6
lovell_toe_2to1,cell_area_um2,6062.48
lovell_toe_2to1,core_area_um2,26335.1
lovell_toe_2to1,die_area_um2,27083.4
lovell_toe_2to1,excepted_endpoints,9766
lovell_toe_2to1,exceptions,13
lovell_toe_2to1,hold_slack_ns,0.008575
lovell_toe_2to1,max_delays_ns,1
lovell_toe_2to1,period_ns,1.111
lovell_toe_2to1,power_mw,86.0022
lovell_toe_2to1,setup_slack_ns,0.079304
lovell_toe_2to1,synth_cells,27007
lovell_toe_2to1,throughput_excess_cycles,-21.12
lovell_toe_2to1,timed_endpoints,49287
lovell_toe_2to1,wire_length_um,410962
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
