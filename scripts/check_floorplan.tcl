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

# Known misses
# A row of signoff/pending whose key is one of these turns that target's miss into an
# open item. Any other row belongs to another check.
set keys {floorplan_utilization floorplan_aspect floorplan_macros floorplan_keepouts
  floorplan_pins floorplan_layers floorplan_chains}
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
# in a 4:1 core within 2%.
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
dict set figures floorplan_aspect [list [format %.2f $aspect] 3.92-4.08]
if {abs($utilization - 53.0) > 1.0} {
  fail floorplan_utilization [format "starting utilization %.1f%% (53%% wanted)" $utilization]
} else {
  pass [format "starting utilization %.1f%%" $utilization]
}
if {abs($aspect - 4.0) > 0.08} {
  fail floorplan_aspect [format "core aspect %.2f:1 (4:1 wanted)" $aspect]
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
# The next scan flop or output port behind a net, through buffers and inverters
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
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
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
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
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
set misses 0
foreach key $keys {
  set count [expr {[dict exists $faults $key] ? [dict get $faults $key] : 0}]
  if {[dict exists $figures $key]} {
    lassign [dict get $figures $key] value limit
  } else {
    set value $count
    set limit 0
  }
  if {$value eq "none"} {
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
  exit 1
}
puts "check_floorplan: every target met or open in $pending_list"
