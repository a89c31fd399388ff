# Placement at the slow corner: a first global placement for the scan stitch, then
# timing-driven placement and repair on the stitched netlist
source $::env(FLOW_DIR)/setup.tcl

# Cells take 53% of the core with the macros but about 37% of the free rows. At 0.6 the
# slot file packed its half-height band so tightly that global routing overflowed there,
# and 0.55 leaves room for the routes and the repairs.
set density 0.55

switch $::env(PLACE_STEP) {
  global {
    load_stage 3_1_scan_swap
    set_layout_dont_use
    hook place_global

    global_placement -density $density -skip_io

    save_stage 3_2_global
  }

  timing {
    load_stage 3_3_scan_stitch
    set_layout_dont_use
    hook place_timing

    # Port buffers
    # Every switching port gets a buffer next to its pin; the port register stays the
    # first or last cell behind it.
    buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

    # The slot file fills the half above the contexts, where the wires along the strip
    # need nearly every horizontal track. The placer therefore swells cells wherever the
    # routes it estimates pass 90% of the tracks.
    global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -incremental \
      -density $density
    estimate_parasitics -placement

    # Electrical repair, including the scan_en tree, which the functional mode holds
    # constant and would otherwise leave with all its loads
    repair_design -case_ports -slew_margin 10 -cap_margin 10
    detailed_placement

    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0
    detailed_placement
    check_placement

    estimate_parasitics -placement
    set reports $results/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/3_4_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_4_hold.rpt
    report_tns -digits 1 > $reports/3_4_summary.rpt
    report_wns -digits 1 >> $reports/3_4_summary.rpt
    report_worst_slack -max -digits 1 >> $reports/3_4_summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_4_summary.rpt
    report_design_area >> $reports/3_4_summary.rpt
    hook place_timing_report

    save_stage 3_4_placed
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/3_4_placed.v
  }
}
