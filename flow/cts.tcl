# Clock tree from the west pins along the strip, memories hung on the register tree
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_4_placed
set_layout_dont_use
hook cts

set block [ord::get_db_block]

# Memory clock pins
# The tree builder puts the memories on a macro tree of their own, which clocks them
# well before their flops. They leave the clock net here and join the register
# tree's nearest leaf once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# Tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 60

# Leaves for the memories: the clock net of the nearest register that hangs on the
# same clock port through buffers alone. A net behind a clock gate or an inverter
# would change what the memory sees, so those never serve.
proc buffered_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc nearest_leaf {iterm root} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach flop [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [buffered_root $net] ne $root} continue
    set flop_box [$flop getBBox]
    set distance [expr {abs(([$flop_box xMin] + [$flop_box xMax]) / 2 - $x) + abs(([$flop_box yMin] + [$flop_box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach entry $memory_clocks {
  lassign $entry iterm old_net
  set root [buffered_root $old_net]
  set leaf [expr {$root eq "" ? "" : [nearest_leaf $iterm $root]}]
  if {$leaf eq ""} {
    $iterm connect $old_net
  } else {
    $iterm connect $leaf
  }
}

# Port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_func_sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

set reports $results/reports
file mkdir $reports
report_clock_skew > $reports/4_1_skew.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/4_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_1_hold.rpt
report_tns -digits 1 > $reports/4_1_summary.rpt
report_wns -digits 1 >> $reports/4_1_summary.rpt

save_stage 4_1_cts
