name,figure,value
lovell_toe,bench_cycles_per_segment,16
lovell_toe,bench_header_to_context_cycles,6
lovell_toe,bench_slots,6
lovell_toe,cell_area_um2,6130.02
lovell_toe,core_area_um2,26335.9
lovell_toe,die_area_um2,27216
lovell_toe,excepted_endpoints,9668
lovell_toe,exceptions,13
lovell_toe,hold_slack_ns,0.004421
lovell_toe,max_delays_ns,1
lovell_toe,period_ns,1.111
lovell_toe,power_mw,85.8487
lovell_toe,setup_slack_ns,0.08934
lovell_toe,synth_cells,26580
lovell_toe,throughput_excess_cycles,-32
lovell_toe,timed_endpoints,48799
lovell_toe,wire_length_um,434517
