# Fill, the final database, extraction and the closing reports
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route read_corner_libs
hook finish

set reports $results/reports
file mkdir $reports

# Antennas
# The technology LEF gives no antenna rules, so the check is expected to find nothing.
set antenna_faults [check_antennas -report_file $reports/6_antenna.rpt]
if {$antenna_faults} {
  error "finish: $antenna_faults antenna violations, see $reports/6_antenna.rpt"
}

# Fill
# Filler cells of both flavours and no decaps, because decaps placed after routing can
# break M1 spacing to the wires that reach the pins. The taps stay where they are.
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement
hook finish_check

# Final database
# It is written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $results/6_final.v

# Extraction
extract_parasitics -ext_model_file $platform/rules/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

# Timing at SS and FF
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > $reports/6_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/6_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/6_hold_fast.rpt
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $reports/6_skew_$corner.rpt
}
report_tns -digits 1 > $reports/6_summary.rpt
report_wns -digits 1 >> $reports/6_summary.rpt
report_worst_slack -max -digits 1 >> $reports/6_summary.rpt
report_worst_slack -min -digits 1 >> $reports/6_summary.rpt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end -digits 1 >> $reports/6_summary.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_summary.rpt
report_design_area >> $reports/6_summary.rpt

# IR drop
# The platform gives M8 and M9 no resistance, and the drop analysis stops without it.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The analysis prints its report, which a redirection does not catch, so tee copies it.
foreach net {VDD VSS} {
  tee -file $reports/6_ir_$net.rpt [list analyze_power_grid -net $net -error_file $reports/6_ir_$net.err]
}
