# Outside the build since release 2.0; it runs with the Makefile of commit 7941a70 (make eco).
# ECO 1 on the 1.0 final database: each handshake output is cut by the synchronized
# reset of its clock. An AND gate goes between the output's register and its port
# buffer, in a run of filler sites next to the buffer. No placed cell moves, and only
# the nets whose pins change are routed again; every other wire stays as it was.
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set reports $results/reports
file mkdir $reports

read_db $::env(ECO_START)
read_corner_libs
set_layout_rc
read_func_sdc
set_layout_dont_use

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

set inverter_master [[ord::get_db] findMaster INVx11_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]

# Port, the register that drives it, the synchronizer of the port's reset, and where
# the gate takes the reset from
set edits {
  hdr_ready      u_hdr_ingress.hdr_ready    u_rst_sync      branch
  inst_ready     u_miss_link.inst_ready     u_rst_sync      branch
  res_valid      u_result_out.out_valid     u_rst_sync      tree
  miss_valid     u_miss_link.miss_valid     u_rst_sync      branch
  ring_out_valid u_ring_node.ring_out_valid u_ring_rst_sync tree
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no input"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The register behind a net, through buffers and inverters
proc register_behind {net} {
  set inst [driver_of $net]
  while {[is_buffer $inst]} {
    set inst [driver_of [[input_of $inst] getNet]]
  }
  return $inst
}

# Last stage of a synchronizer. It drives only QN, so its own net is inverted.
proc last_stage {sync} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$sync.stage2*" [$inst getName]]} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 1} {
    error "eco: [llength $stages] last stages for $sync"
  }
  set output [[lindex $stages 0] findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "eco: the last stage of $sync drives no QN net"
  }
  return [lindex $stages 0]
}

# Every net of a synchronizer's output tree that carries the synchronized reset at its
# own polarity
proc reset_nets {sync} {
  set output [[last_stage $sync] findITerm QN]
  set found {}
  set queue [list [$output getNet] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set flips [string match INV* [[$inst getMaster] getName]]
        lappend queue [output_net $inst] [expr {$inverted ^ $flips}]
      }
    }
  }
  if {[llength $found] == 0} {
    error "eco: no net of $sync carries the reset at its own polarity"
  }
  return $found
}

# Distance from a point to the nearest cell on a net
proc pin_distance {net x y} {
  set best inf
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

# Filler runs by row: only sites that hold filler cells are taken, so every new gate
# stands where the placer already allowed a cell.
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] $row
}
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc filler_runs {y} {
  set runs {}
  foreach filler [lsort -integer -index 0 [dict get $::fillers $y]] {
    lassign $filler left right inst
    if {[llength $runs] > 0 && [lindex $runs end 1] == $left} {
      lset runs end 1 $right
      lset runs end 2 [concat [lindex $runs end 2] $inst]
    } else {
      lappend runs [list $left $right [list $inst]]
    }
  }
  return $runs
}

# The free window nearest a point, as row, left edge and the fillers that it covers
proc free_window {x y width} {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set best {}
  set best_cost inf
  foreach row_y [dict keys $::rows] {
    if {abs($row_y - $y) > 20000 || ![dict exists $::fillers $row_y]} continue
    set origin [[[dict get $::rows $row_y] getBBox] xMin]
    foreach run [filler_runs $row_y] {
      lassign $run left right insts
      if {$right - $left < $width} continue
      set want [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set start [expr {$origin + (($want - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$start + $width > $right} {
        set start [expr {$start - $site_width}]
      }
      if {$start < $left} continue
      set cost [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set covered {}
        foreach inst $insts {
          set box [$inst getBBox]
          if {[$box xMax] > $start && [$box xMin] < $start + $width} {
            lappend covered $inst
          }
        }
        set best [list [dict get $::rows $row_y] $start $covered]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free window of $width near $x $y"
  }
  return $best
}

# A cell in the free window nearest a point
proc place_cell {master name x y} {
  lassign [free_window $x $y [$master getWidth]] row cell_x covered
  set row_y [[$row getBBox] yMin]
  set left {}
  foreach filler [dict get $::fillers $row_y] {
    if {[lindex $filler 2] ni $covered} {
      lappend left $filler
    }
  }
  dict set ::fillers $row_y $left
  foreach inst $covered {
    odb::dbInst_destroy $inst
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $cell_x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at %.3f %.3f in place of %d fillers" $name [um $cell_x] [um [[$row getBBox] yMin]] \
    [llength $covered]]
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

global_route -start_incremental
set touched {}

# Ports, their registers and their gates' places
set ports {}
foreach {port register_name sync source} $edits {
  set port_net [[$block findBTerm $port] getNet]
  set buffer [driver_of $port_net]
  if {![is_buffer $buffer]} {
    error "eco: $port is driven by [$buffer getName], not a port buffer"
  }
  set signal_net [[input_of $buffer] getNet]
  set register [register_behind $signal_net]
  if {![string match "$register_name*" [$register getName]]} {
    error "eco: $port comes from [$register getName], expected $register_name"
  }
  puts "eco: $port from [$register getName] through [$buffer getName]"
  dict set ports $port [list $buffer $signal_net $sync $source]
}

# Port reset branch
# The core reset's own tree is built for its thousands of register loads and reaches the
# die's edges 600 ps after the clock, later than the output budgets allow. The gates of
# the core ports therefore take the reset from a branch of their own: an inverter at the
# synchronizer's QN, then buffers at equal steps of at most 160 um toward the farthest gate.
# Of the sizes tried, a large inverter and buffer gave the east ports 24 ps more than
# INVx4 and BUFx12f, and moving the buffer east of halfway lost it again.
set step [dbu 160]
set root [last_stage u_rst_sync]
lassign [center $root] root_x root_y
set far_x $root_x
dict for {port edit} $ports {
  lassign $edit buffer signal_net sync source
  if {$source eq "branch"} {
    lassign [center $buffer] x y
    if {abs($x - $root_x) > abs($far_x - $root_x)} {
      set far_x $x
    }
  }
}
set driver [place_cell $inverter_master eco1_port_reset_root $root_x $root_y]
connect $driver A [[$root findITerm QN] getNet]
lappend touched [[$root findITerm QN] getNet]
set segments [expr {max(1, int(ceil(double(abs($far_x - $root_x)) / $step)))}]
set branch {}
for {set segment 0} {$segment < $segments} {incr segment} {
  if {$segment > 0} {
    set x [expr {$root_x + ($far_x - $root_x) * $segment / $segments}]
    set driver [place_cell $buffer_master eco1_port_reset$segment $x $root_y]
    connect $driver A [lindex $branch end]
  }
  set net [odb::dbNet_create $block eco1_port_reset_n$segment]
  connect $driver Y $net
  lappend branch $net
  lappend touched $net
}

# Gates
dict for {port edit} $ports {
  lassign $edit buffer signal_net sync source
  lassign [center $buffer] x y
  # The last of two nets at the same distance is the one that the buffer between them drives
  set candidates [expr {$source eq "branch" ? $branch : [reset_nets $sync]}]
  set reset_net {}
  set reset_distance inf
  foreach net $candidates {
    set distance [pin_distance $net $x $y]
    if {$distance <= $reset_distance} {
      set reset_net $net
      set reset_distance $distance
    }
  }

  set gate [place_cell $gate_master eco1_${port}_cut $x $y]
  set gated_net [odb::dbNet_create $block eco1_${port}_gated]
  set buffer_input [input_of $buffer]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  connect $gate A $signal_net
  connect $gate B $reset_net
  connect $gate Y $gated_net
  lappend touched $signal_net $reset_net $gated_net
  puts [format "eco: %s cut by %s, %.1f um from its nearest pin" $port [$reset_net getName] [um $reset_distance]]
}
foreach net $branch {
  if {[llength [$net getITerms]] < 2} {
    error "eco: the port reset branch ends in [$net getName], which nothing loads"
  }
}
global_connect

# Only the touched nets lose their wires
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router moves other nets' wires to make way, by a via's width here and there,
# even under dont_touch. Every net that the ECO did not touch therefore has its wires
# fixed while the router runs, and gets its own wire type back after.
set held {}
foreach net [$block getNets] {
  if {$net ni $touched && ![$net isSpecial]} {
    lappend held $net [$net getWireType]
    $net setWireType FIXED
  }
}
detailed_route -output_drc $reports/5_2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
foreach {net type} $held {
  $net setWireType $type
}

set names [lsort -unique [lmap net $touched {$net getName}]]
puts "eco: [llength $names] nets routed again: [join $names {, }]"
save_stage 5_2_route
