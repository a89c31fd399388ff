# Outside the build since release 2.0; it runs with the Makefile of commit 7941a70 (make eco2).
# ECO 2 on the 1.1 final database, metal only: at every place where another net's wire
# stands nearer to a clock wire than the clock's non-default rule allows, the other
# net is routed again, and no cell or connection changes.
#
# The places come from the non-default spacing check on the 1.1 database (ECO2_PLACES).
# At each, the net beside the clock loses its wire and is routed again; the clock's
# wire stays. The router keeps the rule's spacing only to wires that it may move, and
# every other wire is held here, so a keep-out ring on the place's layer stands in for
# the rule while the router runs: one database unit wide, the layer's spacing away
# from the clock's shapes there. No wire fits between ring and clock, and a wire
# outside keeps the layer's spacing to the ring, so it keeps more than the rule's
# spacing to the clock. The router warns that the rule is not kept beside the ring's
# pieces, which are held; the ring is taken away after the route.
#
# Moving only the piece of the net beside the clock would change fewer layers
# (make eco2-moves); on 1.1 no track near it was free, so the net is routed whole.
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
set tech [[ord::get_db] getTech]

# Shapes of a net's wire on one layer, each grown by a margin
proc own_shapes {net layer margin} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $layer} {
        lappend found [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      }
      continue
    }
    # A via's metal on the layer, about the via's point
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend found [list [expr {$x + [$box xMin] - $margin}] [expr {$y + [$box yMin] - $margin}] \
          [expr {$x + [$box xMax] + $margin}] [expr {$y + [$box yMax] + $margin}]]
      }
    }
  }
  return $found
}

# A box less every box of a list, as boxes; boxes are {x1 y1 x2 y2}
proc subtract {box cuts} {
  set pieces [list $box]
  foreach cut $cuts {
    lassign $cut cx1 cy1 cx2 cy2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$cy2 < $y2} { lappend next [list $x1 $cy2 $x2 $y2] }
      if {$cy1 > $y1} { lappend next [list $x1 $y1 $x2 $cy1] }
      set low [expr {max($y1, $cy1)}]
      set high [expr {min($y2, $cy2)}]
      if {$cx1 > $x1} { lappend next [list $x1 $low $cx1 $high] }
      if {$cx2 < $x2} { lappend next [list $cx2 $low $x2 $high] }
    }
    set pieces $next
  }
  return $pieces
}

# Places, as the check prints them
set places {}
set file [open $::env(ECO2_PLACES)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^ndr_spacing: place (\S+) (\S+) beside (\S+): gap (\d+) nm against (\d+) nm, .*rule shapes \(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\)$} \
      $line -> rule_net layer other gap spacing x1 y1 x2 y2]} {
    lappend places [list $rule_net $layer $other $spacing $x1 $y1 $x2 $y2]
  } elseif {[string match "ndr_spacing: place *" $line]} {
    error "eco2: place not read: $line"
  }
}
close $file
if {[llength $places] == 0} {
  error "eco2: $::env(ECO2_PLACES) lists no place"
}

# Net to route again at each place: the other net, unless it is a supply net or has a
# rule of its own, which this stage does not move.
set rerouted {}
set keepouts {}
foreach place $places {
  lassign $place rule_name layer_name other_name spacing x1 y1 x2 y2
  set rule_net [$block findNet $rule_name]
  set other [$block findNet $other_name]
  set layer [$tech findLayer $layer_name]
  if {$rule_net eq "NULL" || $other eq "NULL" || $layer eq "NULL"} {
    error "eco2: place $place names a net or layer that the database lacks"
  }
  if {[$other isSpecial] || [$other getNonDefaultRule] ne "NULL"} {
    error "eco2: [$other getName] beside [$rule_net getName] is a supply net or has a rule of its own"
  }
  if {$other ni $rerouted} {
    lappend rerouted $other
  }
  # Keep-out ring; where the clock's own wire crosses the ring, the ring leaves it the
  # layer's spacing, so that the held clock wire meets no keep-out.
  set layer_spacing [$layer getSpacing]
  if {[dbu [expr {$spacing / 1000.0}]] <= $layer_spacing} {
    error "eco2: rule spacing $spacing nm on $layer_name is no more than the layer's own"
  }
  set box [list [expr {[dbu $x1] - $layer_spacing - 1}] [expr {[dbu $y1] - $layer_spacing - 1}] \
    [expr {[dbu $x2] + $layer_spacing + 1}] [expr {[dbu $y2] + $layer_spacing + 1}]]
  lassign $box left bottom right top
  set sides [list \
    [list $left $bottom [expr {$left + 1}] $top] [list [expr {$right - 1}] $bottom $right $top] \
    [list $left $bottom $right [expr {$bottom + 1}]] [list $left [expr {$top - 1}] $right $top]]
  set own [own_shapes $rule_net $layer $layer_spacing]
  set pieces 0
  foreach side $sides {
    foreach piece [subtract $side $own] {
      lappend keepouts [odb::dbObstruction_create $block $layer {*}$piece]
      incr pieces
    }
  }
  puts [format "eco2: %s on %s beside %s: keep-out ring of %d pieces round %s, %s routed again" \
    $rule_name $layer_name $other_name $pieces [join $box " "] $other_name]
}

# Layers that each rerouted net uses now; the route keeps to their range.
proc wire_layers {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend found [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $found]
}
set used {}
foreach net $rerouted {
  set layers [wire_layers $net]
  puts "eco2: [$net getName] uses [join $layers { }]"
  set used [lsort -unique [concat $used $layers]]
}
set levels [lmap name $used {[$tech findLayer $name] getRoutingLevel}]
set bottom [[$tech findRoutingLayer [tcl::mathfunc::max 2 [tcl::mathfunc::min {*}$levels]]] getName]
set top [[$tech findRoutingLayer [tcl::mathfunc::max {*}$levels]] getName]

global_route -start_incremental
foreach net $rerouted {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Every other net's wires are held while the router runs, as in ECO 1.
set held {}
foreach net [$block getNets] {
  if {$net ni $rerouted && ![$net isSpecial]} {
    lappend held $net [$net getWireType]
    $net setWireType FIXED
  }
}
# The router keeps the layer range that it is given as the block's own, so the block's
# range of 1.1 (M2 to M7) is put back after the route for later stages and ECOs.
set block_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
puts "eco2: routing [llength $rerouted] nets on $bottom to $top"
detailed_route -output_drc $reports/5_2_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
foreach {net type} $held {
  $net setWireType $type
}
$block setMinRoutingLayer [lindex $block_layers 0]
$block setMaxRoutingLayer [lindex $block_layers 1]
puts "eco2: the block's routing layers stay [join $block_layers { to }]"
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

set names [lsort [lmap net $rerouted {$net getName}]]
puts "eco2: [llength $names] nets routed again: [join $names {, }]"
save_stage 5_2_route
