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
# Cells and macros take 53% of a 4:1 core. The strip is lower than two memories, so no
# two macros share an x range: the contexts stand in one row and the tags in the other,
# side by side along the strip.
set utilization 0.53
set aspect 4.0
set row_height 0.270
set site_width 0.054
set margin 1.08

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
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: 53%% of this netlist gives %d sites by %d rows" $sites $rows]

# Outline fixed at 6,001 sites by 301 rows, which 53% and 4:1 gave for the netlist of
# 26,594 cells. Later netlists keep it, and their utilization is only reported.
set core_width [expr {6001 * $site_width}]
set core_height [expr {301 * $row_height}]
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
# West to east: the ring zone, the control store (north) and the pool (south) with the
# core between them and the contexts, the four context pairs along the south edge, the
# two tag pairs along the north edge, and the miss/install zone. A facing pair is two
# macros with their pins in a shared channel: the west one mirrored (MY, pins east), the
# east one upright (R0). Both ends are measured from the core edges, so the core column
# in the middle takes up any change of width.
set west [expr {$margin}]
set east [expr {$margin + $core_width}]
set south [expr {$margin}]
set north [expr {$margin + $core_height}]
set macro_width 16.72
set macro_height 42.0
set pool_width 8.36
set channel 6.0
set pair_width [expr {2 * $macro_width + $channel}]
set pair_pitch 41.5
set ring_zone 14.0
set miss_zone 10.0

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

# Tag pairs along the north edge at the east end, one way to a pair, so the 96-bit
# compare of a way stays in one channel. The channels open south onto the header
# registers and the hash below them.
set north_row [expr {$north - $macro_height}]
set tag_start [expr {$east - $miss_zone - $pair_pitch - $pair_width}]
foreach way {0 1} {
  place_pair [macro_named fakeram_256x64 u_tag_w${way}_lo] [macro_named fakeram_256x64 u_tag_w${way}_hi] \
    [expr {$tag_start + $way * $pair_pitch}] $north_row
}

# Context pairs along the south edge west of the tags. Pair k holds bank k of both ways,
# so the way select and the write data stay in one channel, and each channel opens north
# onto the slot file. The two macro rows overlap in height, so the header, hit and
# install wires pass from the cells under the tags to the slot file through a column of
# rows between the rows, 8 um from the back of one pair to the next.
set junction 8.0
set context_start [expr {$tag_start - $junction - 3 * $pair_pitch - $pair_width}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_pair [macro_named fakeram_256x64 u_ctx_w0_b$bank] [macro_named fakeram_256x64 u_ctx_w1_b$bank] \
    [expr {$context_start + $bank * $pair_pitch}] $south
}

# Control store north and interval pool south of the core column, pins east toward the
# sequencer and the out-of-order engine.
set cstore_x [expr {$west + $ring_zone}]
place_memory [macro_named fakeram_256x64 u_cstore] $cstore_x $north_row MY

# The pool's abstract leaves M4 open just inside its pin edge, where its supply stripes
# end 24 nm short of the pins. Where an M5 track crosses the pins, the router lands vias
# on them and runs M4 into that gap against the stripes (314 spacing faults at one
# position). The pool therefore moves east by whole sites until its pins lie midway
# between two M5 tracks (pitch 48 nm, offset 12 nm).
set pool_x [snap [expr {$cstore_x + $macro_width + 2.0}] $site_width $margin]
while {abs((round(($pool_x + $pool_width) * 1000) - 24) % 48 - 24) > 3} {
  set pool_x [expr {$pool_x + $site_width}]
}
place_memory [macro_named fakeregfile_128x64 u_pool] $pool_x $south MY

set core_column [expr {$context_start - $pool_x - $pool_width}]
puts [format "floorplan: core column %.1f um between the pool and the contexts" $core_column]
if {$core_column < 10.0} {
  error "floorplan: the macros leave a core column of only [format %.1f $core_column] um"
}

# Keep-outs
# Rows stop 1 um beside and 2 um above and below every macro. The gaps between the backs
# of two pairs get no rows, and hard blockages over them keep the placer and the repairs
# out of them too.
set halo_x 1.0
set halo_y 2.0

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
set south_row [um [[[macro_named fakeram_256x64 u_ctx_w0_b0] getBBox] yMin]]
set north_row [um [[[macro_named fakeram_256x64 u_tag_w0_lo] getBBox] yMin]]
foreach gap [back_gaps $north_row] {
  create_blockage -region [list [lindex $gap 0] $north_row [lindex $gap 1] $north]
}
foreach gap [back_gaps $south_row] {
  create_blockage -region [list [lindex $gap 0] $south [lindex $gap 1] [expr {$south + $macro_height}]]
}

# Taps, which also cut the rows around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

save_stage 2_1_floorplan
