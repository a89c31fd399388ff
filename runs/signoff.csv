name,figure,value
lovell_toe,bench_cycles_per_segment,16
lovell_toe,bench_header_to_context_cycles,6
lovell_toe,bench_slots,6
lovell_toe,cell_area_um2,5897.36
lovell_toe,core_area_um2,26203.7
lovell_toe,die_area_um2,27041.6
lovell_toe,excepted_endpoints,9567
lovell_toe,exceptions,13
lovell_toe,hold_slack_ns,0.002923
lovell_toe,max_delays_ns,1
lovell_toe,period_ns,1.111
lovell_toe,power_mw,85.5934
lovell_toe,setup_slack_ns,0.067112
lovell_toe,synth_cells,26376
lovell_toe,throughput_excess_cycles,-32
lovell_toe,timed_endpoints,48316
lovell_toe,wire_length_um,403543
