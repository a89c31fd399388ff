# Global and detailed routing on M1 to M7; M8 and M9 carry only the supply mesh
source $::env(FLOW_DIR)/setup.tcl

# Behind the tree the constraints propagate the clocks and count the port budgets
# from the tree's mean arrival.
set ::clock_tree_built 1
set reports $results/reports
file mkdir $reports
set congestion $reports/5_1_congestion.rpt

switch $::env(ROUTE_STEP) {
  global {
    load_stage 4_1_cts read_corner_libs
    set_layout_dont_use
    # Hold cells, as at the clock tree
    unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
    hook route_global

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.2
    # The memories block M1 to M4, so M6 alone carries the horizontal wires across them
    # (the tag compare and the context write data). Its capacity is left whole; at 0.25 the
    # west tag pair overflowed.
    set_global_routing_layer_adjustment M6 0.0
    # The slot file fills the half-height band above the contexts, where the wires along
    # the strip need nearly every horizontal track, and the rail vias under each M5 strap
    # take some of M4's. M4 is therefore left whole as well. At 0.2, four to six gcell
    # edges in the band overflowed by one track, and at 0.1 one or two.
    set_global_routing_layer_adjustment M4 0.0
    file delete $congestion
    global_route -congestion_report_file $congestion

    # Repair on global routes
    global_route -start_incremental
    estimate_parasitics -global_routing

    # The scan_en tree stays locked against timing repair, which would strip it in func.
    # Its slew is repaired here first, because global routes are longer than the
    # estimates that the clock tree stage buffered it to.
    lassign [scan_enable_tree] scan_cells scan_nets
    unset_dont_touch $scan_cells
    unset_dont_touch $scan_nets
    repair_design -case_ports -slew_margin 10 -cap_margin 10
    lassign [scan_enable_tree] scan_cells scan_nets
    set_dont_touch $scan_cells
    set_dont_touch $scan_nets
    puts "route: scan_en tree of [llength $scan_cells] cells locked"

    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5
    # Hold buffers land where there is room, sometimes far from their loads
    repair_design -slew_margin 10 -cap_margin 10
    detailed_placement
    global_route -end_incremental

    estimate_parasitics -global_routing
    report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 > $reports/5_1_setup.rpt
    report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/5_1_hold_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/5_1_hold_fast.rpt
    report_tns -digits 1 > $reports/5_1_summary.rpt
    report_wns -digits 1 >> $reports/5_1_summary.rpt
    report_worst_slack -max -digits 1 >> $reports/5_1_summary.rpt
    report_worst_slack -min -digits 1 >> $reports/5_1_summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_1_summary.rpt
    report_design_area >> $reports/5_1_summary.rpt

    save_stage 5_1_grt
  }

  detail {
    # Detailed routing starts only from a global route without overflow.
    if {[file exists $congestion] && [file size $congestion] > 0} {
      error "route: the global route overflows, see $congestion"
    }
    load_stage 5_1_grt read_corner_libs
    set_layout_dont_use
    hook route_detail

    detailed_route -output_drc $reports/5_2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

    save_stage 5_2_route
  }
}
