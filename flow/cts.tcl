# Clock tree: a trunk from the west pin to the centre of the strip, one tree from there
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_4_placed read_corner_libs
set_layout_dont_use
hook cts

set block [ord::get_db_block]
set core [$block getCoreArea]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# scan_en tree
# Functional mode holds scan_en at 0, so repair would take the tree's buffers for spare
# and remove them. Shift mode times the tree, so it stays as placement built it.
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_buffers {}
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  foreach iterm [[lindex $scan_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend scan_buffers [$inst getName]
      lappend scan_nets [output_net $inst]
    }
  }
}
set_dont_touch [get_cells $scan_buffers]
set_dont_touch [get_nets [lmap net $scan_nets { $net getName }]]
puts "cts: scan_en tree of [llength $scan_buffers] buffers kept"

# Trunk
# clk enters mid-height on the west edge. A root buffer at the pin drives the trunk along
# the middle of the strip to a buffer at the centre of the core, and the tree is built
# from there, so both halves hang on one balanced tree behind the same trunk delay.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]

make_instance clkbuf_trunk_root BUFx12f_ASAP7_75t_L
make_net clknet_trunk_root
connect_pin [$clock_net getName] clkbuf_trunk_root/A
connect_pin clknet_trunk_root clkbuf_trunk_root/Y
place_inst -name clkbuf_trunk_root -location [list [expr {[um [$core xMin]] + 2.0}] $middle] -status PLACED

make_instance clkbuf_trunk_centre BUFx12f_ASAP7_75t_L
make_net clknet_trunk_centre
connect_pin clknet_trunk_root clkbuf_trunk_centre/A
connect_pin clknet_trunk_centre clkbuf_trunk_centre/Y
place_inst -name clkbuf_trunk_centre -location [list [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}] $middle] \
  -status PLACED

set centre_net [$block findNet clknet_trunk_centre]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $centre_net
}
detailed_placement
set_dont_touch [get_cells clkbuf_trunk_*]
set_dont_touch [get_nets clknet_trunk_root]

# Tree
# The gated branches are built first, so that the tree from the centre sees the delay
# behind each clock gate and starts the gate early enough to balance it. Built from a
# net rather than the port, the tree also takes the memory clock pins as leaves of the
# register tree instead of giving them a macro tree of their own, which would clock
# them well ahead of their flops.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[output_net $inst] getName]
  }
}
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $gated_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_cells -max_skew 40
clock_tree_synthesis -clk_nets [list clknet_trunk_centre [[[$block findBTerm ring_clk] getNet] getName]] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_cells -max_skew 40

# Port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_func_sdc
estimate_parasitics -placement

# Repair
# The dont-use list bars the delay cells (HB*) with the other weak cells. Hold repair takes
# them back, because one of them does the work of several buffers at the memories' 50 ps
# of hold and at the scan inputs.
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

set reports $results/reports
file mkdir $reports
foreach corner {slow fast} {
  report_clock_skew -corner $corner > $reports/4_1_skew_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/4_1_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/4_1_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/4_1_hold_fast.rpt
report_tns -digits 1 > $reports/4_1_summary.rpt
report_wns -digits 1 >> $reports/4_1_summary.rpt
report_worst_slack -max -digits 1 >> $reports/4_1_summary.rpt
report_worst_slack -min -digits 1 >> $reports/4_1_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_1_summary.rpt
report_design_area >> $reports/4_1_summary.rpt

save_stage 4_1_cts
