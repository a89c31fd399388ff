# Clock tree: a trunk from the west pin to the centre of the strip, one tree from there
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_4_placed read_corner_libs
set_layout_dont_use
hook cts

set block [ord::get_db_block]
set core [$block getCoreArea]


lassign [scan_enable_tree] scan_cells scan_nets
set_dont_touch $scan_cells
set_dont_touch $scan_nets
puts "cts: scan_en tree of [llength $scan_cells] buffers kept"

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

# Mid-height lies on the top edge of the context row, so the centre buffer goes to the
# first rows above that row, where it stays out of the memory channels.
set context_top [um [[[macro_named fakeram_256x64 u_ctx_w0_b0] getBBox] yMax]]
make_instance clkbuf_trunk_centre BUFx12f_ASAP7_75t_L
make_net clknet_trunk_centre
connect_pin clknet_trunk_root clkbuf_trunk_centre/A
connect_pin clknet_trunk_centre clkbuf_trunk_centre/Y
place_inst -name clkbuf_trunk_centre -location [list [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}] \
  [expr {$context_top + 2.5}]] -status PLACED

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
# The tree builder sizes its buffers among every loaded flavour. Where SLVT is loaded it
# is barred while the tree is built, so that the tree stays in the flops' flavour.
if {"SL" in $flavours} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
# The gated branches are short and sit among the slot file's registers, where a
# double-spaced rule on their upper nets would take tracks that the band can't spare.
clock_tree_synthesis -clk_nets $gated_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_cells -max_skew 40 \
  -apply_ndr none
clock_tree_synthesis -clk_nets [list clknet_trunk_centre [[[$block findBTerm ring_clk] getNet] getName]] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_cells -max_skew 40
if {"SL" in $flavours} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_layout_dont_use
}

# Scan order by clock leaf
# The chains were stitched by location before the tree existed, so a scan input often
# takes its data from a flop on another leaf and needs hold buffers for the skew between
# the two. Each chain is now regrouped so that the flops of one leaf net follow each other.
# A chain keeps its flops, its domain, its first and last flop and so its ports, and a
# synchronizer's first stage keeps its own second stage right behind it.
set sync_first $::env(SCAN_SYNC_FIRST)

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The scan input behind a net, through the buffers and inverters of earlier repair
proc next_scan_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
          lappend next [net_of [$iterm getInst] Y]
        }
      }
    }
    set front $next
  }
  return NULL
}

set chain_count 8
set jumps_before 0
set jumps_after 0
set old_scan_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flop [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set items {}
  while {$flop ne "NULL"} {
    set item [list $flop]
    if {[string match $sync_first [$flop getName]]} {
      set flop [next_scan_flop [net_of $flop QN]]
      lappend item $flop
    }
    lappend items $item
    set flop [next_scan_flop [net_of [lindex $item end] QN]]
  }

  # Leaves in the order that the chain first reaches them. The first and last items stay
  # at the ends, so the connections to the ports are left as they are.
  set leaves {}
  foreach item $items {
    dict lappend leaves [[net_of [lindex $item 0] CLK] getName] $item
  }
  set first_leaf [[net_of [lindex $items 0 0] CLK] getName]
  set last_item [lindex $items end]
  set last_leaf [[net_of [lindex $last_item 0] CLK] getName]
  set last_others [lsearch -all -inline -not -exact [dict get $leaves $last_leaf] $last_item]
  set order {}
  if {$first_leaf eq $last_leaf} {
    lappend order {*}$last_others
  }
  dict for {leaf members} $leaves {
    if {$leaf ne $last_leaf} {
      lappend order {*}$members
    }
  }
  if {$first_leaf ne $last_leaf} {
    lappend order {*}$last_others
  }
  lappend order $last_item

  set flops [concat {*}$items]
  set new_flops [concat {*}$order]
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[net_of $previous CLK] ne [net_of $flop CLK]} { incr jumps_before }
  }
  foreach previous [lrange $new_flops 0 end-1] flop [lrange $new_flops 1 end] {
    if {[net_of $previous CLK] ne [net_of $flop CLK]} { incr jumps_after }
    set input [$flop findITerm SI]
    set source [net_of $previous QN]
    if {[$input getNet] eq $source} continue
    dict set old_scan_nets [[$input getNet] getName] 1
    $input disconnect
    $input connect $source
  }
}

# Buffers that only fed the old scan connections
set old_scan_nets [dict keys $old_scan_nets]
while {[llength $old_scan_nets]} {
  set net [$block findNet [lindex $old_scan_nets 0]]
  set old_scan_nets [lrange $old_scan_nets 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "NULL" || ![is_repeater $driver]} continue
  set input_net [net_of $driver A]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    lappend old_scan_nets [$input_net getName]
  }
}
puts "cts: scan chains cross leaves $jumps_after times, $jumps_before before regrouping"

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

# Shift-mode hold
# The functional repair never sees scan_en's hold, and a flop beside the pin can see
# scan_en change before its own clock edge, so hold is repaired once more under the
# shift constraints. They replace the functional ones for the rest of this stage.
read_sdc -mode shift $constraints/shift.sdc
unset_dont_touch $scan_cells
unset_dont_touch $scan_nets
repair_timing -hold -hold_margin 5
# A hold buffer can land at the root of scan_en and drive the whole tree, so the tree's
# slew is repaired under the same constraints before it is locked again.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5
lassign [scan_enable_tree] scan_cells scan_nets
set_dont_touch $scan_cells
set_dont_touch $scan_nets
detailed_placement
check_placement
report_checks -path_delay min -corner fast -through [get_ports scan_en] -group_path_count 5 -digits 1 \
  > $reports/4_1_hold_shift.rpt
puts "cts: scan_en tree of [llength $scan_cells] buffers after the shift-mode hold repair"

save_stage 4_1_cts
