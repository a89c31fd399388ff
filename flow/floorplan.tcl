# Outline, macros, keep-outs and taps
source $::env(FLOW_DIR)/setup.tcl

foreach lef [kit_lefs] {
  read_lef $lef
}
read_slow_libs
read_verilog $::env(NETLIST)
link_design $design
set_layout_rc
read_func_sdc
hook floorplan

# Outline
# Cells and macros take 53% of the core. One memory row fits in each half, so the
# core is at least two macro rows and the wiring gap between them tall. It is a 4:1
# strip where the cells allow; a smaller netlist keeps the height and shortens the
# strip, down to the width that the zones of the data flow need.
set utilization 0.53
set aspect 4.0
set row_height 0.270
set site_width 0.054
set margin 1.08
set macro_height 42.0
set row_gap 4.0
set pair_pitch 41.5
set memory_zone 30.0
set east_zone 10.0
set least_width [expr {$memory_zone + 45.0 + 20.0 + 4 * $pair_pitch + $east_zone}]

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {max(sqrt($core_area / $aspect), 2 * $macro_height + $row_gap)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {max($core_area / $core_height, $least_width)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Outline frozen with the RTL: 5,513 sites by 326 rows, which 53% gave for the frozen
# netlist. Later netlists keep it, and their utilization is only reported.
set core_width [expr {5513 * $site_width}]
set core_height [expr {326 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/rules/make_tracks.tcl

set outline [open $results/outline.txt w]
puts $outline [format "core_um %.3f %.3f" $core_width $core_height]
puts $outline [format "aspect %.2f" [expr {$core_width / $core_height}]]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# Macro zones
# Positions count from the core's west and east edges, so the slot file and ALU zone in
# the middle takes up any change of width. A facing pair is two macros with their pins
# in a shared channel: the west one mirrored (MY, pins east), the east one upright (R0).
set west [expr {$margin}]
set east [expr {$margin + $core_width}]
set south [expr {$margin}]
set north [expr {$margin + $core_height}]
set macro_width 16.72
set channel 6.0

proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Macros sit on the site grid in x and on the M4 tracks in y (pitch 48 nm from the
# die's origin), so that every pin on the west or east edge lies on a track.
set track_pitch 0.048

proc place_memory {inst x y orientation} {
  global site_width track_pitch margin south
  set x [snap $x $site_width $margin]
  set y [snap $y $track_pitch 0.0]
  if {$y < $south} {
    set y [expr {$y + $track_pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc place_pair {west_inst east_inst x y} {
  global macro_width channel
  place_memory $west_inst $x $y MY
  place_memory $east_inst [expr {$x + $macro_width + $channel}] $y R0
}

# Context pairs along the north edge: pair k holds bank k of both ways, so the way
# select and the write data stay in one channel.
set north_row [expr {$north - $macro_height}]
set context_start [expr {$east - $east_zone - 4 * $pair_pitch}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_pair [macro_named fakeram_256x64 u_ctx_w0_b$bank] [macro_named fakeram_256x64 u_ctx_w1_b$bank] \
    [expr {$context_start + $bank * $pair_pitch}] $north_row
}

# Tag pairs along the south edge under the east end: one way to a pair, so the
# 96-bit compare of a way stays in one channel.
set tag_start [expr {$east - $east_zone - 2 * $pair_pitch}]
foreach way {0 1} {
  place_pair [macro_named fakeram_256x64 u_tag_w${way}_lo] [macro_named fakeram_256x64 u_tag_w${way}_hi] \
    [expr {$tag_start + $way * $pair_pitch}] $south
}

# Control store north and interval pool south at the west, pins east toward the
# sequencer and the out-of-order engine.
place_memory [macro_named fakeram_256x64 u_cstore] [expr {$west + $memory_zone}] $north_row MY
place_memory [macro_named fakeregfile_128x64 u_pool] [expr {$west + $memory_zone}] $south MY

# Keep-outs
# Rows stop 1 um beside and 2 um above and below every macro. That leaves no rows in
# the 4 um between the context and tag rows or between the backs of two pairs, and
# hard blockages over these gaps keep the placer and the repairs out of them too.
# The pin channels of the context and tag pairs line up, so each forms one column of
# rows from edge to edge for the compare, the way select and the hold buffers.
set halo_x 1.0
set halo_y 2.0
foreach way {0 1} {
  foreach half {lo hi} {
    set box [[macro_named fakeram_256x64 u_tag_w${way}_$half] getBBox]
    create_blockage -region [list [expr {[um [$box xMin]] - $halo_x}] [um [$box yMax]] \
      [expr {[um [$box xMax]] + $halo_x}] $north_row]
  }
}

proc back_gaps {row} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && abs([um [$box yMin]] - $row) < 0.5} {
      lappend placed [list [um [$box xMin]] [um [$box xMax]] [$inst getOrient]]
    }
  }
  set gaps {}
  set placed [lsort -real -index 0 $placed]
  foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
    if {[lindex $left 2] eq "R0" && [lindex $right 2] eq "MY"} {
      lappend gaps [list [lindex $left 1] [lindex $right 0]]
    }
  }
  return $gaps
}
foreach gap [back_gaps $north_row] {
  create_blockage -region [list [lindex $gap 0] $north_row [lindex $gap 1] $north]
}
foreach gap [back_gaps $south] {
  create_blockage -region [list [lindex $gap 0] $south [lindex $gap 1] [expr {$south + $macro_height}]]
}

# Taps, which also cut the rows around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 2_1_floorplan
