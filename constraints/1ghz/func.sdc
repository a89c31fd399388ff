# lovell_toe at the 1 GHz speed grade, functional mode, in ps and fF
# The 900 MHz constraints with clk at 1.0 ns. The port budgets are absolute and keep
# their values; the scan ports follow the period.

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off
# scan_en is 0 in functional operation: scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# clk: header link, south edge
set header_in [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_clock -max 445 $header_in
set_input_delay {*}$core_clock -min 0 $header_in
set_output_delay {*}$core_clock -max 445 [get_ports hdr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hdr_ready]

# clk: result link, north edge
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max 500 $result_out
set_output_delay {*}$core_clock -min 0 $result_out
set_input_delay {*}$core_clock -max 500 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]

# clk: miss/install link, east edge
set link_in [get_ports {miss_ready inst_valid inst_first inst_data[*]}]
set link_out [get_ports {miss_valid miss_first miss_data[*] inst_ready}]
set_input_delay {*}$core_clock -max 610 $link_in
set_input_delay {*}$core_clock -min 0 $link_in
set_output_delay {*}$core_clock -max 610 $link_out
set_output_delay {*}$core_clock -min 0 $link_out

# clk: scan ports, west edge
# Unused in this mode; they keep the shift budget's share of the period (30%), 300 ps at 1 GHz.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 300 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 300 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# ring_clk: configuration ring, west edge
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 5000 $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# ring_clk: scan chain 7, which holds the ring flops
set_input_delay {*}$ring_clock -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Each reset pin names its own domain's clock so that its path is timed at all; the
# bound below then replaces the clock's setup check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous at the pins and enter only their domain's reset
# synchronizer, so each is bounded to one clk period (1000 ps at 1 GHz) and has no hold
# check. The synchronizer's first stage takes the pin wherever it stands on the strip.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is left to the synchronizer: the pin has no clock to hold against.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing passes a synchronizer or a word held stable
# while its synchronized flag crosses, so the path is bounded to one clk period, 1000 ps
# at 1 GHz: a held word is stable for two clk edges before its flag is seen.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring side, for the ring's held words and flags.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated edges, and the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
