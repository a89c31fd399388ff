# lovell_toe at the 1 GHz speed grade, scan shift mode, in ps and fF
# Shift runs at 100 MHz in both grades, so these are the 900 MHz shift constraints. The
# crossings keep the bound of one clk period of func, which is 1000 ps in both grades.

# Clocks
# The tester drives both clock pins at 100 MHz from one timing set during shift, so the
# two clocks have a fixed phase here and are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Resets held off
# Both resets stay inactive while the chains shift, so the reset synchronizers hold 1.
set_case_analysis 1 [get_ports rst_n]
# As for rst_n, on the ring side.
set_case_analysis 1 [get_ports ring_rst_n]

# Neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [get_ports *]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# clk: data ports of the header, result and miss/install links
set core_in [get_ports {hdr_valid hdr_data[*] res_ready miss_ready inst_valid inst_first inst_data[*]}]
set core_out [get_ports {hdr_ready res_valid res_data[*] miss_valid miss_first miss_data[*] inst_ready}]
set_input_delay {*}$core_clock -max 3000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 3000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# clk: scan chains 0 to 6
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 3000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# ring_clk: configuration ring and scan chain 7
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring_clock -max 3000 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 3000 $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# scan_en reaches the scan flops and clock gates of both domains
# The tester launches scan_en in the same period as both clocks. Each domain's registers
# take it against their own clock's mean arrival, and the other clock's delay reaches them
# as an ordinary path of the tester's period.
set_input_delay {*}$core_clock -max 3000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

# Crossings between clk and ring_clk
# The functional crossings keep their bound of one clk period from func. The bound starts
# at the registers, so that scan_en, an input timed against both clocks, keeps its setup
# check in the tester's period instead of a 1 ns bound that no 3 ns input delay can meet.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
# The same bound from the ring side.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
# The crossings end on D pins, which the scan flops ignore while scan_en is high. A
# capture cycle pulses only one of clk and ring_clk, so a crossing is never launched and
# captured from one tester edge, and in functional use the crossings are synchronized or
# held stable as in func. Hold between the trees is therefore not checked. scan_en keeps
# its hold check at every register through its own clock's delay.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
