# Worst paths of a final layout at one corner and mode, in a session of their own
# (PATHS_DATABASE, PATHS_SPEF, PATHS_CORNER SS, TT or FF, PATHS_MODE func or shift,
# PATHS_OUT, PATHS_CONSTRAINTS the level's constraints folder), for the run records
source [file dirname [info script]]/read_design.tcl

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out $::env(PATHS_OUT)
file mkdir $out
set prefix $out/${mode}_$corner

# Design, one corner's Liberty and the extracted wires
read_design $::env(PATHS_DATABASE)
set platform $::env(PLATFORM_DIR)
# Every flavour's cells, since a level may use SLVT
foreach lib [lsort [glob $platform/lib/$corner/*.lib]] {
  read_liberty $lib
}
foreach lib [lsort [glob $platform/mem/*.lib]] {
  read_liberty $lib
}
# The port budgets pick their reference register from the clock arrivals when the SDC
# is read, so the extracted wires go in first, as in sign-off.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_CONSTRAINTS)/$mode.sdc

# Every path group's worst path, both checks
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 1 \
  > $prefix.hold.rpt
report_checks -path_delay min_max -group_path_count 1 -format end -digits 1 > $prefix.ends.rpt

# The two one-cycle loops of the plan, in functional mode
if {$mode eq "func"} {
  # Tag read, 96-bit compare in both ways and hit-way select, into the cycle-3 register
  set tag_outputs [get_pins -of_objects [get_cells {u_conn_table.u_tag_w*.u_macro}] -filter "direction == output"]
  if {[llength $tag_outputs] == 0} {
    error "report_paths: no tag macro outputs"
  }
  set hit_registers [get_cells {u_conn_table.s3_hit* u_conn_table.s3_way* u_conn_table.s3_parity*}]
  if {[llength $hit_registers] == 0} {
    error "report_paths: no cycle-3 hit registers"
  }
  report_checks -path_delay max -through $tag_outputs -to $hit_registers -fields {fanout capacitance slew} \
    -digits 1 > $prefix.tag_compare.rpt

  # ALU bypass loop: operand select, 32-bit add and bypass mux back into the bypass register
  set bypass [get_cells {u_pcore.bypass_value*}]
  if {[llength $bypass] != 32} {
    error "report_paths: [llength $bypass] bypass registers, expected 32"
  }
  report_checks -path_delay max -from $bypass -to $bypass -fields {fanout capacitance slew} -digits 1 \
    > $prefix.alu_bypass.rpt

  # Worst path into the bypass register from anywhere, and into the pool's read enable
  report_checks -path_delay max -to $bypass -fields {fanout capacitance slew} -digits 1 > $prefix.bypass_in.rpt
  set pool_read [get_pins -quiet u_ooo_engine.u_pool.u_macro/ren_in]
  if {[llength $pool_read] != 1} {
    error "report_paths: no read enable pin on the pool macro"
  }
  report_checks -path_delay max -to $pool_read -fields {fanout capacitance slew} -digits 1 > $prefix.pool_read.rpt

  # ECO 1's cut outputs, each from the synchronized core reset
  set reset_stage [get_cells -quiet {u_rst_sync.stage2*}]
  if {[llength $reset_stage] != 1} {
    error "report_paths: no second stage of the core reset synchronizer"
  }
  set cut [open $prefix.cut_outputs.rpt w]
  close $cut
  foreach port {hdr_ready res_valid miss_valid inst_ready} {
    report_checks -path_delay max -from $reset_stage -to [get_ports $port] -fields {fanout capacitance slew} -digits 1 \
      >> $prefix.cut_outputs.rpt
  }

  # Context load: the context store's load register, which takes the memories' read data,
  # into the slot file's context registers
  set load_registers [get_cells -quiet {u_ctx_store.load_data*}]
  set context_registers [get_cells -quiet {u_slot_file.g_slot*.ctx_reg*}]
  if {[llength $load_registers] == 0 || [llength $context_registers] == 0} {
    error "report_paths: no context load registers or no slot context registers"
  }
  report_checks -path_delay max -from $load_registers -to $context_registers -fields {fanout capacitance slew} \
    -digits 1 > $prefix.context_load.rpt
}
puts "report_paths: $mode $corner written to $out"
