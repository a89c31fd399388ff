# Floorplan and scan targets of the placed design and the flow's settings

set platform $::env(PLATFORM_DIR)
foreach name {FLOORPLAN_DEF PLACED_DEF ROUTE_SCRIPT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    # A check that can't run fails
    puts "check_floorplan: $name is not given or missing"
    puts "OWN floorplan none - FAIL"
    exit 2
  }
}

# Settings of the level
# FLOORPLAN_ASPECT is the wanted core aspect. FLOORPLAN_HALOS=1, FLOORPLAN_FREE_SPANS=1
# and a distance in FLOORPLAN_PORT_DISTANCE_UM each add a target of their own.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc setting_fault {text} {
  puts "check_floorplan: $text"
  puts "OWN floorplan none - FAIL"
  exit 2
}
set aspect_target [setting FLOORPLAN_ASPECT 4.0]
if {![string is double -strict $aspect_target] || $aspect_target <= 0} {
  setting_fault "FLOORPLAN_ASPECT '$aspect_target' is no positive number"
}
foreach name {FLOORPLAN_HALOS FLOORPLAN_FREE_SPANS} {
  if {[setting $name 0] ni {0 1}} {
    setting_fault "$name '[setting $name 0]' is neither 0 nor 1"
  }
}
set halos_wanted [setting FLOORPLAN_HALOS 0]
set spans_wanted [setting FLOORPLAN_FREE_SPANS 0]
set distance_limit [setting FLOORPLAN_PORT_DISTANCE_UM ""]
if {$distance_limit ne "" && (![string is double -strict $distance_limit] || $distance_limit <= 0)} {
  setting_fault "FLOORPLAN_PORT_DISTANCE_UM '$distance_limit' is no positive distance"
}

# Known misses
# A row of signoff/pending whose key is one of these turns that target's miss into an
# open item. Any other row belongs to another check.
set keys {floorplan_utilization floorplan_aspect floorplan_macros floorplan_keepouts
  floorplan_pins floorplan_layers floorplan_chains}
if {$halos_wanted} {
  lappend keys floorplan_halos
}
if {$spans_wanted} {
  lappend keys floorplan_pin_spans
}
if {$distance_limit ne ""} {
  lappend keys floorplan_port_distance
}
set pending_list signoff/pending
if {[info exists ::env(OWN_PENDING)]} {
  set pending_list $::env(OWN_PENDING)
}
set pending {}
if {[file isfile $pending_list]} {
  set channel [open $pending_list]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set key [lindex [split $line] 0]
    if {$key ni $keys} continue
    set reason [string trim [string range $line [string length $key] end]]
    if {[llength [regexp -all -inline {\S+} $reason]] < 3} {
      puts "check_floorplan: the row $key in $pending_list needs its reason, in three words or more"
      puts "OWN floorplan none - FAIL"
      exit 2
    }
    dict set pending $key $reason
  }
  close $channel
}

set faults {}
set figures {}
proc fail {key text} {
  global faults
  puts "check_floorplan: miss $text"
  dict incr faults $key
}
proc pass {text} {
  puts "check_floorplan: ok $text"
}

read_lef $platform/lef/tech.lef
foreach lef [glob $platform/lef/cells_*.lef $platform/mem/*.lef] {
  read_lef $lef
}
set db [ord::get_db]

# Starting utilization
# The floorplan's cells and macros over its core, taps left out, at 53% within a point,
# in a core of the wanted aspect within 2%.
set text [read [set channel [open $::env(FLOORPLAN_DEF)]]]
close $channel
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set area 0.0
set core_x0 1e18
set core_y0 1e18
set core_x1 -1e18
set core_y1 -1e18
regexp {\nCOMPONENTS \d+ ;(.*)\nEND COMPONENTS} $text -> components
foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    fail floorplan_utilization "floorplan names $master, which the kit lacks"
    continue
  }
  if {[string match TAPCELL* $master]} continue
  set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $units / $units}]
}
foreach {line x y sites step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
  set core_x1 [expr {max($core_x1, $x + $sites * $step)}]
  set core_y1 [expr {max($core_y1, $y + 270 * $units / 1000)}]
}
# Rows are cut around macros, so the core is the hull of all rows and macros
foreach {line x y} [regexp -all -inline -line {^\s*- \S+ fake\S+ .*\+ (?:FIRM|FIXED|PLACED) \( (\d+) (\d+) \)} $components] {
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
}
set core_width [expr {double($core_x1 - $core_x0) / $units}]
set core_height [expr {double($core_y1 - $core_y0) / $units}]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
dict set figures floorplan_utilization [list [format %.1f $utilization] 52.0-54.0]
set aspect_tolerance [expr {0.02 * $aspect_target}]
set aspect_limit [format %.2f-%.2f [expr {$aspect_target - $aspect_tolerance}] [expr {$aspect_target + $aspect_tolerance}]]
dict set figures floorplan_aspect [list [format %.2f $aspect] $aspect_limit]
if {abs($utilization - 53.0) > 1.0} {
  fail floorplan_utilization [format "starting utilization %.1f%% (53%% wanted)" $utilization]
} else {
  pass [format "starting utilization %.1f%%" $utilization]
}
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  fail floorplan_aspect [format "core aspect %.2f:1 (%g:1 wanted)" $aspect $aspect_target]
} else {
  pass [format "core %.1f x %.1f um, %.2f:1" $core_width $core_height $aspect]
}

# Placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
set die [$block getDieArea]

# Macro orientation
# Every memory stands upright (R0) or mirrored (MY). Each R0 macro has its pins west and
# each MY macro east, and a pin edge must face either another macro's pin edge across a
# channel or the logic of its own zone; facing pairs share one channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MY}} {
      fail floorplan_macros "[$inst getName] stands [$inst getOrient]"
    }
  }
}
if {[llength $macros] != 14} {
  fail floorplan_macros "[llength $macros] memories placed (14 wanted)"
}
set facing 0
foreach west $macros {
  foreach east $macros {
    set a [$west getBBox]
    set b [$east getBBox]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} continue
    if {abs([$a yMin] - [$b yMin]) > 0 || [$b xMin] <= [$a xMax]} continue
    set gap [um [expr {[$b xMin] - [$a xMax]}]]
    if {$gap < 10.0} {
      incr facing
      if {$gap < 4.0} {
        fail floorplan_macros [format "channel of %.2f um between %s and %s" $gap [$west getName] [$east getName]]
      }
    }
  }
}
if {$facing != 6} {
  fail floorplan_macros "$facing facing pairs (6 wanted: four context pairs and two tag pairs)"
} else {
  pass "14 memories R0 or MY, 6 facing pairs"
}

# Keep-outs
# No standard cell within 1 um beside or 2 um above and below a memory, or inside a
# hard placement blockage.
set halo_x [expr {round(1.0 * [$block getDbUnitsPerMicron]) - 1}]
set halo_y [expr {round(2.0 * [$block getDbUnitsPerMicron]) - 1}]
set zones {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend zones [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend zones [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The cells of a global placement are not on their rows yet and overlap the halos by
# design, so there the keep-outs are reported as not judged.
set placement legal
if {[info exists ::env(PLACEMENT)]} {
  set placement $::env(PLACEMENT)
}
if {$placement eq "global"} {
  puts "check_floorplan: keep-outs not judged, because the cells of a global placement are not legalized"
  dict set figures floorplan_keepouts {none 0}
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        if {$intruders < 10} {
          puts "check_floorplan: miss [$inst getName] lies in the keep-out of $name"
        }
        incr intruders
      }
    }
  }
  dict set figures floorplan_keepouts [list $intruders 0]
  if {$intruders} {
    fail floorplan_keepouts "$intruders cells in keep-outs"
  } else {
    pass "keep-outs of [llength $zones] macros and blockages are empty"
  }
}

# Macro halos
# Each macro with its halo lies inside the core, taken as the die less its 1.08 um
# margin, and no two halos overlap. Halos that only touch are fine.
proc halo_box {macro} {
  set box [$macro getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set beside [expr {round(1.0 * $units)}]
  set above [expr {round(2.0 * $units)}]
  list [expr {[$box xMin] - $beside}] [expr {[$box yMin] - $above}] \
    [expr {[$box xMax] + $beside}] [expr {[$box yMax] + $above}]
}
if {$halos_wanted} {
  set margin [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  set core [list [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
    [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set halo_faults 0
  foreach macro $macros {
    lassign [halo_box $macro] x0 y0 x1 y1
    set outside {}
    if {$x0 < $core_x0} { lappend outside [format "west by %.3f um" [um [expr {$core_x0 - $x0}]]] }
    if {$x1 > $core_x1} { lappend outside [format "east by %.3f um" [um [expr {$x1 - $core_x1}]]] }
    if {$y0 < $core_y0} { lappend outside [format "south by %.3f um" [um [expr {$core_y0 - $y0}]]] }
    if {$y1 > $core_y1} { lappend outside [format "north by %.3f um" [um [expr {$y1 - $core_y1}]]] }
    if {[llength $outside]} {
      fail floorplan_halos "the halo of [$macro getName] leaves the core [join $outside {, }]"
      incr halo_faults
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      lassign [halo_box $first] a_x0 a_y0 a_x1 a_y1
      lassign [halo_box $second] b_x0 b_y0 b_x1 b_y1
      set width [expr {min($a_x1, $b_x1) - max($a_x0, $b_x0)}]
      set height [expr {min($a_y1, $b_y1) - max($a_y0, $b_y0)}]
      if {$width > 0 && $height > 0} {
        fail floorplan_halos [format "the halos of %s and %s overlap by %.3f x %.3f um" \
          [$first getName] [$second getName] [um $width] [um $height]]
        incr halo_faults
      }
    }
  }
  dict set figures floorplan_halos [list $halo_faults 0]
  if {!$halo_faults} {
    pass [format "halos of %d macros inside the core (%.3f %.3f %.3f %.3f), none overlapping" \
      [llength $macros] [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
  }
}

# Pin sides
proc side {port} {
  global die
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
  }
  return none
}
set wrong 0
set top_layer_number [[[$db getTech] findLayer M7] getRoutingLevel]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail floorplan_layers "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  switch -glob $name {
    hdr_* { set wanted south }
    res_* { set wanted north }
    miss_* - inst_* { set wanted east }
    default { set wanted west }
  }
  set found [side $port]
  if {$found ne $wanted} {
    if {$wrong < 10} {
      puts "check_floorplan: miss $name on the $found edge ($wanted wanted)"
    }
    incr wrong
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
        fail floorplan_layers "$name pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
dict set figures floorplan_pins [list $wrong 0]
if {$wrong} {
  fail floorplan_pins "$wrong of [llength [$block getBTerms]] pins off their interface's edge"
} else {
  pass "[llength [$block getBTerms]] pins on their interface's edge"
}

# Free pin spans
# A macro whose halo comes within 5 um of a die edge takes the span of that edge along
# its halo, and no signal pin may stand on it, because no port register fits beside it.
if {$spans_wanted} {
  set reach [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  set taken {}
  foreach macro $macros {
    lassign [halo_box $macro] x0 y0 x1 y1
    if {$y0 - [$die yMin] <= $reach} { lappend taken [list south $x0 $x1 [$macro getName]] }
    if {[$die yMax] - $y1 <= $reach} { lappend taken [list north $x0 $x1 [$macro getName]] }
    if {$x0 - [$die xMin] <= $reach} { lappend taken [list west $y0 $y1 [$macro getName]] }
    if {[$die xMax] - $x1 <= $reach} { lappend taken [list east $y0 $y1 [$macro getName]] }
  }
  set on_spans 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      foreach span $taken {
        lassign $span edge from to name
        switch $edge {
          north { set here [expr {[$box yMax] >= [$die yMax]}]; set low [$box xMin]; set high [$box xMax] }
          south { set here [expr {[$box yMin] <= [$die yMin]}]; set low [$box xMin]; set high [$box xMax] }
          east { set here [expr {[$box xMax] >= [$die xMax]}]; set low [$box yMin]; set high [$box yMax] }
          west { set here [expr {[$box xMin] <= [$die xMin]}]; set low [$box yMin]; set high [$box yMax] }
        }
        if {$here && $low < $to && $high > $from} {
          if {$on_spans < 10} {
            puts [format "check_floorplan: miss %s stands at %.3f um on the %s edge, on the span %.3f to %.3f um of %s" \
              [$port getName] [um [expr {($low + $high) / 2}]] $edge [um $from] [um $to] $name]
          }
          incr on_spans
          break
        }
      }
    }
  }
  dict set figures floorplan_pin_spans [list $on_spans 0]
  if {$on_spans} {
    fail floorplan_pin_spans "$on_spans pins on spans that macros take"
  } else {
    pass "[llength $taken] edge spans taken by macros, no signal pin on them"
  }
}

# Port registers
# Each signal port's first register (inputs, forward) or last register (outputs,
# backward): through buffers, inverters and delay cells, then through at most three
# levels of other logic. The nearest register found counts, from the pin's centre to
# the register's centre. Clock gates and memories end the search.
proc register_cell {master} {
  expr {![$master isBlock] && [regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]}
}
proc searched_cell {master} {
  expr {![$master isBlock] && ![string match ICG* [$master getName]]}
}
proc chain_cell {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}
proc port_registers {start direction} {
  set registers {}
  set visited [dict create $start 1]
  set levels [list [list $start]]
  for {set level 0} {$level <= 3} {incr level} {
    set nets [lindex $levels $level]
    set next {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      set cells {}
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          if {$direction eq "forward" && [[$iterm getMTerm] getName] eq "CLK"} continue
          lappend cells [$iterm getInst]
        }
      }
      foreach inst $cells {
        set master [$inst getMaster]
        if {[register_cell $master]} {
          lappend registers $inst
          continue
        }
        if {![searched_cell $master]} continue
        set chain [chain_cell $master]
        if {!$chain && $level == 3} continue
        foreach iterm [$inst getITerms] {
          if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
          set other [$iterm getNet]
          if {$other eq "NULL" || [dict exists $visited $other]} continue
          dict set visited $other 1
          if {$chain} {
            lappend nets $other
          } else {
            lappend next $other
          }
        }
      }
    }
    lappend levels $next
  }
  lsort -unique $registers
}
proc port_link {name} {
  switch -glob $name {
    hdr_* { return hdr }
    res_* { return res }
    miss_* - inst_* { return miss/inst }
    ring_* { return ring }
    scan_* { return scan }
  }
  return other
}
if {$distance_limit ne "" && $placement eq "global"} {
  puts "check_floorplan: port distances not judged, because the cells of a global placement are not legalized"
  dict set figures floorplan_port_distance [list none $distance_limit]
} elseif {$distance_limit ne ""} {
  set excluded {
    clk "clock root"
    ring_clk "clock root"
    scan_en "drives a buffer tree to every scan flop"
    rst_n "asynchronous reset into a synchronizer, placed by the timing plan"
    ring_rst_n "asynchronous reset into a synchronizer, placed by the timing plan"
  }
  set distances {}
  set unreached 0
  set unused {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[dict exists $excluded $name]} {
      puts "check_floorplan: port distance leaves out $name: [dict get $excluded $name]"
      continue
    }
    set pins [$port getBPins]
    set net [$port getNet]
    if {![llength $pins] || $net eq "NULL"} {
      fail floorplan_port_distance "$name has no pin or no net"
      incr unreached
      continue
    }
    if {![llength [$net getITerms]]} {
      lappend unused $name
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set direction [expr {[$port getIoType] eq "OUTPUT" ? "backward" : "forward"}]
    set nearest {}
    foreach register [port_registers $net $direction] {
      set cell [$register getBBox]
      set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2.0 - $pin_x) \
        + abs(([$cell yMin] + [$cell yMax]) / 2.0 - $pin_y)}]]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$register getName]]
      }
    }
    if {![llength $nearest]} {
      fail floorplan_port_distance "$name reaches no register"
      incr unreached
      continue
    }
    lappend distances [list $name {*}$nearest]
  }
  if {[llength $unused]} {
    puts "check_floorplan: port distance leaves out [llength $unused] ports that connect to no cell: [join $unused { }]"
  }
  set distances [lsort -real -decreasing -index 1 $distances]
  # The scan ports are test ports, timed by sign-off in both modes; the stitch chooses
  # each chain's ends by location in its band, so their distance is shown but not judged.
  set judged {}
  foreach entry $distances {
    if {[port_link [lindex $entry 0]] ne "scan"} { lappend judged $entry }
  }
  foreach link {hdr res miss/inst ring scan other} {
    set figures_of_link {}
    foreach entry $distances {
      if {[port_link [lindex $entry 0]] eq $link} { lappend figures_of_link [lindex $entry 1] }
    }
    if {![llength $figures_of_link]} continue
    puts [format "check_floorplan: port distance %-9s %4d ports, worst %6.1f um, mean %6.1f um" $link \
      [llength $figures_of_link] [tcl::mathfunc::max {*}$figures_of_link] \
      [expr {[tcl::mathop::+ {*}$figures_of_link] / [llength $figures_of_link]}]]
  }
  puts "check_floorplan: port distance judges every port but the scan ports, which are shown above"
  set distances $judged
  foreach entry [lrange $distances 0 9] {
    lassign $entry name distance register
    puts [format "check_floorplan: port %s %.1f um from %s" $name $distance $register]
  }
  if {$unreached || ![llength $distances]} {
    dict set figures floorplan_port_distance [list none $distance_limit]
  } else {
    lassign [lindex $distances 0] name worst register
    set worst [format %.1f $worst]
    dict set figures floorplan_port_distance [list $worst $distance_limit]
    if {$worst > $distance_limit} {
      fail floorplan_port_distance "$name stands $worst um from its register $register (limit $distance_limit um)"
    } else {
      pass "[llength $distances] ports within $worst um of their registers, worst $name to $register"
    }
  }
}

# Routing layers
# Signals on M1 to M7, supply on M8 and M9 too: the flow's router settings and any
# signal wire already drawn.
set route [read [set channel [open $::env(ROUTE_SCRIPT)]]]
close $channel
if {![regexp -line {^\s*set_routing_layers\s+.*-signal\s+M\d-M7\y} $route] ||
    ![regexp -line {^\s*set_routing_layers\s+.*-clock\s+M\d-M7\y} $route]} {
  fail floorplan_layers "the router's signal or clock layers do not end at M7"
} else {
  pass "router settings end at M7"
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer_number} {
      fail floorplan_layers "[$net getName] is wired on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Chains
# Eight chains from scan_in[k] to scan_out[k], through each scan flop once; chain 7
# on ring_clk, the others on clk; a synchronizer's first stage is followed by its own
# second stage and never ends a chain.
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}
proc clock_of {inst} {
  set net [net_of $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of $driver CLK]
    } else {
      set net [net_of $driver A]
    }
  }
  return none
}
# The next scan flop or output port behind a net, through buffers and inverters. Synthesis
# also uses the clock inverters (CKINV) as logic inverters, and the stitch may take one.
proc next_in_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
      }
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { return [list port [$port getName]] }
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set out [net_of [$iterm getInst] Y]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set front $next
  }
  return {}
}

# Whether a flop's QN reaches another's D directly or through buffers and inverters
proc feeds {source sink} {
  set target [net_of $source QN]
  set net [net_of $sink D]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {$net eq $target} { return 1 }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [net_of [$iterm getInst] A]
      }
    }
    set net $next
  }
  return 0
}

set sync_first $::env(SCAN_SYNC_FIRST)
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
set visited {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain == 7 ? "ring_clk" : "clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail floorplan_chains "scan_in\[$chain\] drives nothing"
    continue
  }
  set step [next_in_chain [$port getNet]]
  set length 0
  set previous ""
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    set name [$flop getName]
    if {[dict exists $visited $name]} {
      fail floorplan_chains "chain $chain passes $name twice"
      break
    }
    dict set visited $name $chain
    incr length
    set clock [clock_of $flop]
    if {$clock ne $wanted} {
      fail floorplan_chains "chain $chain ($wanted) holds $name on $clock"
    }
    if {$previous ne "" && [string match $sync_first [$previous getName]] && ![feeds $previous $flop]} {
      fail floorplan_chains "chain $chain follows [$previous getName] with $name, which is not its second stage"
    }
    set previous $flop
    set step [next_in_chain [net_of $flop QN]]
  }
  if {$step ne [list port "scan_out\[$chain\]"]} {
    fail floorplan_chains "chain $chain ends at '$step', not scan_out\[$chain\]"
  } elseif {$previous ne "" && [string match $sync_first [$previous getName]]} {
    fail floorplan_chains "chain $chain ends on the synchronizer stage [$previous getName]"
  }
  lappend lengths $length
}
if {[dict size $visited] != $scan_total} {
  fail floorplan_chains "chains hold [dict size $visited] of $scan_total scan flops"
} else {
  pass "8 chains of $lengths flops hold all $scan_total scan flops"
}

# Results
# A miss under a pending row is open. A row under which nothing fails must be removed,
# so it fails the check.
# A target that could not be measured fails whatever the pending list says.
set misses 0
set unmeasured 0
foreach key $keys {
  set count [expr {[dict exists $faults $key] ? [dict get $faults $key] : 0}]
  if {[dict exists $figures $key]} {
    lassign [dict get $figures $key] value limit
  } else {
    set value $count
    set limit 0
  }
  if {$value eq "none" && $count} {
    set status FAIL
    incr misses
    incr unmeasured
  } elseif {$value eq "none"} {
    set status N/A
  } elseif {$count && [dict exists $pending $key]} {
    set status OPEN
    puts "check_floorplan: $key open: [dict get $pending $key]"
  } elseif {$count} {
    set status FAIL
    incr misses
  } elseif {[dict exists $pending $key]} {
    set status FAIL
    puts "check_floorplan: nothing fails under the pending row $key: remove the row"
    incr misses
  } else {
    set status PASS
  }
  puts "OWN $key $value $limit $status"
}

if {$misses} {
  puts "check_floorplan: $misses of [llength $keys] targets missed"
  exit [expr {$unmeasured ? 2 : 1}]
}
puts "check_floorplan: every target met or open in $pending_list"
