# Global and detailed routing on M1 to M7; M8 and M9 carry only the supply mesh
source $::env(FLOW_DIR)/setup.tcl

# Behind the tree the constraints propagate the clocks and count the port budgets
# from the tree's mean arrival.
set ::clock_tree_built 1
load_stage 4_1_cts
set_layout_dont_use
hook route

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $results/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental
save_stage 5_1_grt

detailed_route -output_drc $results/reports/5_2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Fill of both flavours, so each gap takes the implant of its neighbours
set fillers {}
foreach flavour $flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

save_stage 5_2_route
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $results/5_2_route.v
