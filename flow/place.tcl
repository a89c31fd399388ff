# Placement at the slow corner: a first global placement for the scan stitch, then
# timing-driven placement and repair on the stitched netlist
source $::env(FLOW_DIR)/setup.tcl

# Cells take 53% of the core with the macros but about 37% of the free rows. At 0.6 the
# slot file packed its half-height band so tightly that global routing overflowed there,
# and 0.55 leaves room for the routes and the repairs.
set density 0.55

# Anchors from the level's settings: each instance that matches a pattern is fixed in
# the nearest free sites of the row at (x, y) before the first global placement, in the
# order found, side by side eastward.
proc anchor_cells {} {
  global anchors
  set block [ord::get_db_block]
  foreach {pattern x y} $anchors {
    set insts {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
      }
    }
    if {[llength $insts] == 0} {
      error "place: no instance matches the anchor $pattern"
    }
    set row NULL
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[um [$box xMin]] <= $x && $x < [um [$box xMax]] && [um [$box yMin]] <= $y && $y < [um [$box yMax]]} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      error "place: no row under the anchor $pattern at ($x, $y)"
    }
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set left [expr {[$row_box xMin] + int((round($x * [$block getDbUnitsPerMicron]) - [$row_box xMin]) / $site) * $site}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
      set width [[$inst getMaster] getWidth]
      # The next sites that no placed cell, tap or macro takes
      while {1} {
        set clash 0
        foreach other [$block getInsts] {
          if {![$other isPlaced] || $other eq $inst} continue
          set box [$other getBBox]
          if {[$box xMin] < $left + $width && $left < [$box xMax] && [$box yMin] < [$row_box yMax] \
              && [$row_box yMin] < [$box yMax]} {
            set clash 1
            set left [expr {[$row_box xMin] + int(ceil(double([$box xMax] - [$row_box xMin]) / $site)) * $site}]
            break
          }
        }
        if {!$clash} break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$row_box yMin]
      $inst setPlacementStatus FIRM
      puts [format "place: %s anchored at (%.3f, %.3f)" [$inst getName] [um $left] [um [$row_box yMin]]]
      set left [expr {$left + $width}]
    }
  }
}

switch $::env(PLACE_STEP) {
  global {
    load_stage 3_1_scan_swap
    set_layout_dont_use
    hook place_global

    anchor_cells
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
