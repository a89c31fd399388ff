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
set result_ports [in_order {res_valid res_data* res_ready} 0]
place_row $result_ports north [expr {$pool_east + $halo + 0.5}] [expr {$tag_west - $halo - 0.5}]

# Header on the south edge between the contexts and the miss/install zone, under the tags
set header_ports [in_order {hdr_valid hdr_data* hdr_ready} 0]
place_row $header_ports south [expr {$context_east + $halo + 0.5}] [expr {$tag_east + $halo}]

# Miss and install on the east edge
set miss_ports [in_order {miss_* inst_*} 1]
place_row $miss_ports east 2.0 [expr {$die_height - 2.0}]

# Clocks mid-height on the west edge, where the trunk starts, and the ring, resets and
# scan on either side of them
set middle [expr {$die_height / 2}]
place_row {clk ring_clk} west [expr {$middle - 0.2}] [expr {$middle + 0.2}]
set others [in_order {rst_n ring_rst_n scan_en scan_in* scan_out* ring_in_* ring_out_*} 1]
set half [expr {[llength $others] / 2}]
place_row [lrange $others 0 [expr {$half - 1}]] west 2.0 [expr {$middle - 1.0}]
place_row [lrange $others $half end] west [expr {$middle + 1.0}] [expr {$die_height - 2.0}]

# Port registers
# Every link is registered beside its pins. The registers behind each input and ahead of
# each output are held to regions along the edge, one for each run of 16 pins, 8 um deep,
# and the placer finds their place there. The ring's pins stand between the scan and
# reset pins, so its runs are of 8 pins, to keep a region short enough that no
# register ends up over 20 um from its pin. Other logic may use the regions too. The core
# reset synchronizer, anchored under the tags, stays out of them.
proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Registers on a port's net, through repeaters, or else behind one gate
proc port_registers {port} {
  global anchors
  set input [expr {[$port getIoType] eq "INPUT"}]
  set nets [list [$port getNet]]
  set gates {}
  set found {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend gates $inst
      }
    }
  }
  if {![llength $found]} {
    set nets {}
    foreach gate $gates {
      foreach iterm [$gate getITerms] {
        if {($input ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[is_repeater $inst]} {
          foreach other [$inst getITerms] {
            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  set kept {}
  foreach inst [lsort -unique $found] {
    set anchored 0
    foreach {pattern x y} $anchors {
      if {[string match $pattern [$inst getName]]} { set anchored 1 }
    }
    if {!$anchored} { lappend kept $inst }
  }
  return $kept
}

# Regions for one link, its ports in their order along the edge
proc port_regions {link ports edge {run 16}} {
  global block
  set core [$block getCoreArea]
  set depth 8.0
  set along {}
  foreach name $ports {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {$edge in {north south}} {
      lappend along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
      lappend along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $ports]
  set regions 0
  set members 0
  set bare {}
  for {set first 0} {$first < $count} {incr first $run} {
    set last [expr {min($first + $run, $count) - 1}]
    set from [expr {$first == 0 ? [lindex $along 0] - 2.0 : ([lindex $along [expr {$first - 1}]] + [lindex $along $first]) / 2}]
    set to [expr {$last == $count - 1 ? [lindex $along end] + 2.0 : ([lindex $along $last] + [lindex $along [expr {$last + 1}]]) / 2}]
    switch $edge {
      north { set box [list $from [expr {[um [$core yMax]] - $depth}] $to [um [$core yMax]]] }
      south { set box [list $from [um [$core yMin]] $to [expr {[um [$core yMin]] + $depth}]] }
      east { set box [list [expr {[um [$core xMax]] - $depth}] $from [um [$core xMax]] $to] }
      west { set box [list [um [$core xMin]] $from [expr {[um [$core xMin]] + $depth}] $to] }
    }
    set insts {}
    foreach port [lrange $ports $first $last] {
      set registers [port_registers [$block findBTerm $port]]
      if {![llength $registers]} {
        lappend bare $port
      }
      foreach inst $registers {
        if {[$inst getGroup] eq "NULL" && $inst ni $insts} {
          lappend insts $inst
        }
      }
    }
    if {![llength $insts]} continue
    set name ${link}_ports_$regions
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
    incr members [llength $insts]
    incr regions
  }
  puts "pins: $link registers, $members of them, held to $regions regions along the $edge edge"
  if {[llength $bare]} {
    puts "pins: no register behind [llength $bare] $link ports: [join $bare { }]"
  }
}

port_regions result $result_ports north
port_regions header $header_ports south
port_regions miss $miss_ports east
set ring_ports {}
foreach name $others {
  if {[string match ring_in_* $name] || [string match ring_out_* $name]} { lappend ring_ports $name }
}
port_regions ring $ring_ports west 8

# Every signal port has its pin
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}

save_stage 2_2_pins
