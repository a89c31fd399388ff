# Starting utilization of UTIL_INPUT (.odb or .def of the floorplan): standard cells and
# macros over the core
set key utilization
set target 53.0
set tolerance 1.0
set limit [format "%.1f-%.1f" [expr {$target - $tolerance}] [expr {$target + $tolerance}]]

if {[catch {
  source [file dirname [info script]]/read_design.tcl
  read_design $::env(UTIL_INPUT)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Taps, endcaps and fill are left out, because the floorplan adds them after sizing the core.
  set cell_area 0.0
  set macro_area 0.0
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend x0 [$box xMin]
        lappend y0 [$box yMin]
        lappend x1 [$box xMax]
        lappend y1 [$box yMax]
      }
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [$master getType]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # The rows are cut around the macros, so the core is the hull of rows and macros.
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
  }
  if {![llength [$block getRows]]} {
    error "no rows, so no core"
  }
  set width [expr {double([tcl::mathfunc::max {*}$x1] - [tcl::mathfunc::min {*}$x0]) / $units}]
  set height [expr {double([tcl::mathfunc::max {*}$y1] - [tcl::mathfunc::min {*}$y0]) / $units}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
  puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $width $height]
} message]} {
  puts "utilization: $message"
  puts "OWN $key none $limit FAIL"
  exit 2
}

if {abs($utilization - $target) <= $tolerance} {
  puts [format "OWN %s %.2f %s PASS" $key $utilization $limit]
} else {
  puts [format "OWN %s %.2f %s FAIL" $key $utilization $limit]
  exit 1
}
