name,figure,value
lovell_toe,bench_cycles_per_segment,16
lovell_toe,bench_dependent_alu_cycles,1
lovell_toe,bench_header_to_context_cycles,6
lovell_toe,bench_slots,6
lovell_toe,cell_area_um2,6068.97
lovell_toe,core_area_um2,26335.9
lovell_toe,die_area_um2,27216
lovell_toe,excepted_endpoints,9668
lovell_toe,exceptions,13
lovell_toe,hold_slack_ns,0.007251
lovell_toe,max_delays_ns,1
lovell_toe,period_ns,1.111
lovell_toe,power_mw,85.856
lovell_toe,setup_slack_ns,0.097557
lovell_toe,synth_cells,26580
lovell_toe,throughput_excess_cycles,-21.12
lovell_toe,timed_endpoints,48799
lovell_toe,wire_length_um,435767
