# Pins of the 2:1 outline, each link on the free span of its edge
source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan
hook pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set halo 1.0

proc macro_box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Free spans from the placed memories
set context_east 0
foreach way {0 1} {
  foreach bank {0 1 2 3} {
    set context_east [expr {max($context_east, [lindex [macro_box [macro_named fakeram_256x64 u_ctx_w${way}_b$bank]] 2])}]
  }
}
set tag_west $die_width
set tag_east 0
foreach way {0 1} {
  foreach half {lo hi} {
    lassign [macro_box [macro_named fakeram_256x64 u_tag_w${way}_$half]] x0 - x1 -
    set tag_west [expr {min($tag_west, $x0)}]
    set tag_east [expr {max($tag_east, $x1)}]
  }
}
set pool_east [lindex [macro_box [macro_named fakeregfile_128x64 u_pool]] 2]

# Bit order
# Within each link the pins keep the order along the edge that they have in 1.0.
proc reference_positions {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $def_file"
  }
  set positions {}
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $entry -> name]} continue
    if {[regexp {\+\s+SPECIAL} $entry]} continue
    if {![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> x y]} {
      error "pins: no location for $name in $def_file"
    }
    dict set positions [string map {"\\" ""} $name] [list $x $y]
  }
  return $positions
}
set reference [reference_positions $pin_order_from]

# Ports of a link in 1.0's order along its edge (x for north and south, y for east and west)
proc in_order {patterns axis} {
  global reference
  set listed {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {![dict exists $reference $name]} {
        error "pins: $name has no pin in the reference DEF"
      }
      lappend listed [list $name [lindex [dict get $reference $name] $axis]]
    }
  }
  lmap item [lsort -integer -index 1 [lsort -dictionary -index 0 [lsort -unique -index 0 $listed]]] { lindex $item 0 }
}

# Pins spread evenly over the tracks of a span, in order, at least two tracks apart.
# North and south pins are M5 shapes of 24 by 84 nm on the edge, east and west pins M4.
proc place_row {names edge from to} {
  global block tech die_width die_height
  if {$edge in {north south}} {
    set layer M5
    set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  } else {
    set layer M4
    set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
  }
  set free {}
  foreach track $tracks {
    if {[um $track] >= $from && [um $track] <= $to} {
      lappend free $track
    }
  }
  set count [llength $names]
  if {$count == 0} return
  set step [expr {[llength $free] / $count}]
  if {$step < 2} {
    error "pins: $count pins on the $edge edge need [expr {2 * $count}] tracks between $from and $to um, [llength $free] free"
  }
  set first [expr {([llength $free] - ($count - 1) * $step - 1) / 2}]
  foreach name $names {
    set along [um [lindex $free $first]]
    switch $edge {
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$die_height - 0.042}]] -pin_size {0.024 0.084} }
      south { place_pin -pin_name $name -layer $layer -location [list $along 0.042] -pin_size {0.024 0.084} }
      east { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.042}] $along] -pin_size {0.084 0.024} }
      west { place_pin -pin_name $name -layer $layer -location [list 0.042 $along] -pin_size {0.084 0.024} }
    }
    incr first $step
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um, %d tracks apart" $count $edge \
    [um [lindex $free [expr {$first - $count * $step}]]] [um [lindex $free [expr {$first - $step}]]] $step]
}

# Results on the north edge between the pool and the tags, over the result registers
place_row [in_order {res_valid res_data* res_ready} 0] north [expr {$pool_east + $halo + 0.5}] [expr {$tag_west - $halo - 0.5}]

# Header on the south edge between the contexts and the miss/install zone, under the tags
place_row [in_order {hdr_valid hdr_data* hdr_ready} 0] south [expr {$context_east + $halo + 0.5}] [expr {$tag_east + $halo}]

# Miss and install on the east edge
place_row [in_order {miss_* inst_*} 1] east 2.0 [expr {$die_height - 2.0}]

# Clocks mid-height on the west edge, where the trunk starts, and the ring, resets and
# scan on either side of them
set middle [expr {$die_height / 2}]
place_row {clk ring_clk} west [expr {$middle - 0.2}] [expr {$middle + 0.2}]
set others [in_order {rst_n ring_rst_n scan_en scan_in* scan_out* ring_in_* ring_out_*} 1]
set half [expr {[llength $others] / 2}]
place_row [lrange $others 0 [expr {$half - 1}]] west 2.0 [expr {$middle - 1.0}]
place_row [lrange $others $half end] west [expr {$middle + 1.0}] [expr {$die_height - 2.0}]

# Every signal port has its pin
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}

save_stage 2_2_pins
