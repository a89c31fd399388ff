# Synthesis of lovell_toe with gatesyn at the slow corner
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
lassign $argv top file_list sdc out_dir
set kit $env(KIT)
set units $env(SYNTH_UNITS)
file mkdir $out_dir

# Libraries, flops and clock buffers first in LVT, memories last
set_thread_count $env(THREADS)
foreach vt {LVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty $kit/lib/SS/${group}_${vt}_SS.lib
  }
}
foreach lib [lsort [glob $kit/mem/*.lib]] {
  read_liberty $lib
}
read_lef -tech $kit/lef/tech.lef
read_lef $kit/lef/cells_L.lef $kit/lef/cells_R.lef

# Cells
# DFFHQx4 has no scan twin, and every other flop must have one in the flops' flavour.
# Latches, negative-edge and asynchronous-reset flops have no place in this design.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
  DFFHQN*_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay by name so that the sign-off's register checks and the equivalence
# proof find every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart for the cell count; the flat netlist keeps their paths in its names
set_keep_hierarchy $units

# Sources
set files {}
set includes {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {(//|#).*$} $line {}]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
    lappend includes {*}[split [string trimright $dir +] +]
  } elseif {[regexp {^-I(.+)$} $line -> dir]} {
    lappend includes $dir
  } else {
    lappend files $line
  }
}
close $list_file
set options [list -top $top]
foreach dir $includes { lappend options -include $dir }
read_rtl {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt

# Cells per unit: count, registers, clock gates, memories and area of each kept module
set usage [open $out_dir/cell_usage.rpt]
set table [open $out_dir/cells_per_unit.txt w]
puts $table [format "%-14s %8s %9s %6s %7s %11s" unit cells registers gates macros area_um2]
set totals {0 0 0 0 0.0}
foreach line [split [read $usage] \n] {
  if {[regexp {^=== (\S+) ===$} $line -> module]} {
    set counts {0 0 0 0 0.0}
  } elseif {[info exists module] && [regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> cells area]} {
    lset counts 0 $cells
    lset counts 4 $area
  } elseif {[info exists module] && [regexp {^\s+(\d+)\s+[0-9.]+\s+(\S+)$} $line -> count cell]} {
    if {[string match DFF* $cell]} { lset counts 1 [expr {[lindex $counts 1] + $count}] }
    if {[string match ICG* $cell]} { lset counts 2 [expr {[lindex $counts 2] + $count}] }
    if {[string match fake* $cell]} { lset counts 3 [expr {[lindex $counts 3] + $count}] }
  } elseif {[info exists module] && [string match "*Chip area for module*" $line]} {
    lassign $counts cells registers gates macros area
    set label [expr {$module eq $top ? "(top)" : $module}]
    puts $table [format "%-14s %8d %9d %6d %7d %11.1f" $label $cells $registers $gates $macros $area]
    set totals [lmap total $totals count $counts { expr {$total + $count} }]
    unset module
  }
}
puts $table [format "%-14s %8d %9d %6d %7d %11.1f" total {*}$totals]
close $usage
close $table
