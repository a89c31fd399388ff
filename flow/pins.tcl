# Pins by interface on the edges of the data flow
source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan
hook pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Zone edges from the placed memories
proc span {insts} {
  set x0 {}
  set x1 {}
  foreach inst $insts {
    lappend x0 [um [[$inst getBBox] xMin]]
    lappend x1 [um [[$inst getBBox] xMax]]
  }
  list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]
}
set contexts {}
foreach way {0 1} {
  foreach bank {0 1 2 3} {
    lappend contexts [macro_named fakeram_256x64 u_ctx_w${way}_b$bank]
  }
}
lassign [span $contexts] context_west context_east
set tags {}
foreach way {0 1} {
  foreach half {lo hi} {
    lappend tags [macro_named fakeram_256x64 u_tag_w${way}_$half]
  }
}
lassign [span $tags] tag_west tag_east

# Result link on the north edge above the slot file, which lies over the contexts
set_io_pin_constraint -pin_names [ports res_valid res_data* res_ready] \
  -region top:[expr {$context_west + 2}]-[expr {$context_east - 2}]

# Header link on the south edge under the tags, beside the hash and the tag channels
set_io_pin_constraint -pin_names [ports hdr_valid hdr_data* hdr_ready] \
  -region bottom:[expr {$tag_west + 1}]-[expr {$tag_east - 1}]

# Miss/install link on the east edge
set_io_pin_constraint -pin_names [ports miss_* inst_*] -region right:*

# Clocks mid-height on the west edge, where the trunk starts along the long axis
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [ports clk ring_clk] \
  -region left:[expr {$middle - 3}]-[expr {$middle + 3}]

# Ring, resets and scan on the rest of the west edge
set_io_pin_constraint -pin_names [ports rst_n ring_rst_n scan_en scan_in* scan_out* ring_in_* ring_out_*] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

save_stage 2_2_pins
