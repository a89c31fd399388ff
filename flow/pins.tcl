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

# A level that is a drop-in for another takes that level's signal pins, shape for shape,
# from its final DEF. The supply pins come from the grid stage as before.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set source [open $def_file]
  set text [read $source]
  close $source
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $def_file"
  }
  set copied 0
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
    if {[regexp {\+\s+SPECIAL} $entry]} continue
    if {![regexp {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry \
        -> layer x0 y0 x1 y1]} {
      error "pins: no shape for $name in $def_file"
    }
    if {![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> x y orient]} {
      error "pins: no location for $name in $def_file"
    }
    if {$orient ne "N"} {
      error "pins: $name is placed $orient in $def_file; only N is copied"
    }
    set name [string map {"\\" ""} $name]
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of $def_file is no port of this netlist"
    }
    set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $dbu}]
    set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr copied
  }
  set signal 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal
    if {[llength [$bterm getBPins]] == 0} {
      error "pins: port [$bterm getName] has no pin in $def_file"
    }
  }
  puts "pins: $copied signal pins copied from $def_file for $signal signal ports"
  if {$copied != $signal} {
    error "pins: $copied pins copied for $signal signal ports"
  }
}

if {$pins_from ne ""} {
  copy_pins $pins_from
} else {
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
}

save_stage 2_2_pins
