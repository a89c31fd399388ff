# Outline, macros, keep-outs and taps of the 2:1 outline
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
# The core keeps the area that 53% gave the frozen netlist, at 2:1: 4,250 sites by 425
# rows, 229.500 by 114.750 um. The netlist's own utilization is only reported.
set row_height 0.270
set site_width 0.054
set margin 1.08
set core_width [expr {4250 * $site_width}]
set core_height [expr {425 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/rules/make_tracks.tcl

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
set outline [open $results/outline.txt w]
puts $outline [format "core_um %.3f %.3f" $core_width $core_height]
puts $outline [format "aspect %.2f" [expr {$core_width / $core_height}]]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# Zones
# Two macro rows with 30.75 um between them. North, west to east: the ring and clock
# entry, the control store, the pool, the result registers under their pins, the two tag
# pairs and the miss/install zone. South: the entry, the four context pairs, the header
# pins over the ingress, and the miss/install zone. Every macro's halo (1 um beside, 2 um
# above and below) stays inside the core, so the rows stand 2 um in from the edges.
set west $margin
set east [expr {$margin + $core_width}]
set south $margin
set north [expr {$margin + $core_height}]
set macro_width 16.72
set macro_height 42.0
set pool_width 8.36
set pool_height 33.6
set channel 6.0
set pair_width [expr {2 * $macro_width + $channel}]
set pair_pitch 41.5
set halo_x 1.0
set halo_y 2.0
set entry_zone 14.0
set control_zone 19.0
set miss_zone 10.0

proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Macros sit on the site grid in x and on the M4 tracks in y (pitch 48 nm from the
# die's origin), so that every pin on the west or east edge lies on a track.
set track_pitch 0.048

proc place_memory {inst x y orientation} {
  global site_width track_pitch margin
  set x [expr {$margin + ceil(($x - $margin) / $site_width - 1e-6) * $site_width}]
  set y [expr {floor($y / $track_pitch + 1e-6) * $track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# A facing pair: the west macro mirrored (MY, pins east), the east one upright (R0), with
# their pins in one channel. It is centred in its pitch, 1.03 um from each end.
proc place_pair {west_inst east_inst x y} {
  global macro_width channel pair_pitch pair_width
  set x [expr {$x + ($pair_pitch - $pair_width) / 2}]
  place_memory $west_inst $x $y MY
  place_memory $east_inst [expr {$x + $macro_width + $channel}] $y R0
}

# Rows of macros on M4 tracks: the south row rounds up and the north row down, so that
# both halos stay inside the core.
set south_row [expr {ceil(($south + $halo_y) / $track_pitch - 1e-6) * $track_pitch}]
set north_row [expr {$north - $halo_y - $macro_height}]

# Context pairs along the south edge east of the entry. Pair k holds bank k of both ways,
# so the way select and the write data stay in one channel, and each channel opens north
# into the slot file above it.
set context_start [expr {$west + $entry_zone}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_pair [macro_named fakeram_256x64 u_ctx_w0_b$bank] [macro_named fakeram_256x64 u_ctx_w1_b$bank] \
    [expr {$context_start + $bank * $pair_pitch}] $south_row
}

# Tag pairs along the north edge west of the miss/install zone, one way to a pair, so the
# 96-bit compare of a way stays in one channel. The channels open south onto the header
# registers between the rows.
set tag_start [expr {$east - $miss_zone - 2 * $pair_pitch}]
foreach way {0 1} {
  place_pair [macro_named fakeram_256x64 u_tag_w${way}_lo] [macro_named fakeram_256x64 u_tag_w${way}_hi] \
    [expr {$tag_start + $way * $pair_pitch}] $north_row
}

# Control store north of the entry, upright, with its pins west toward the ring node that
# loads it; the sequencer lies under it. The pool east of it, mirrored, with its pins east
# toward the out-of-order engine and the result zone.
set cstore_x [expr {$west + $entry_zone + ($control_zone - $macro_width) / 2}]
place_memory [macro_named fakeram_256x64 u_cstore] $cstore_x $north_row R0

# The pool's abstract leaves M4 open just inside its pin edge, where its supply stripes
# end 24 nm short of the pins. Where an M5 track crosses the pins, the router lands vias
# on them and runs M4 into that gap against the stripes. The pool therefore moves east by
# whole sites, from the control store's halo, until its pins lie midway between two M5
# tracks (pitch 48 nm, offset 12 nm).
set pool_x [expr {$cstore_x + $macro_width + 2 * $halo_x}]
set pool_x [expr {$margin + ceil(($pool_x - $margin) / $site_width - 1e-6) * $site_width}]
while {abs((round(($pool_x + $pool_width) * 1000) - 24) % 48 - 24) > 3} {
  set pool_x [expr {$pool_x + $site_width}]
}
place_memory [macro_named fakeregfile_128x64 u_pool] $pool_x [expr {$north - $halo_y - $pool_height}] MY

# Keep-outs
# Rows stop 1 um beside and 2 um above and below every macro. The gaps between the backs
# of two pairs get hard blockages, so that neither the placer nor the repairs use them.
proc macro_box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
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
    if {[lindex $left 2] eq "R0" && [lindex $right 2] eq "MY" && [lindex $right 0] - [lindex $left 1] < 4.0} {
      lappend gaps [list [lindex $left 1] [lindex $right 0]]
    }
  }
  return $gaps
}
set south_row [lindex [macro_box [macro_named fakeram_256x64 u_ctx_w0_b0]] 1]
set north_row [lindex [macro_box [macro_named fakeram_256x64 u_tag_w0_lo]] 1]
foreach gap [back_gaps $north_row] {
  create_blockage -region [list [lindex $gap 0] [expr {$north_row - $halo_y}] [lindex $gap 1] $north]
}
foreach gap [back_gaps $south_row] {
  create_blockage -region [list [lindex $gap 0] $south [lindex $gap 1] [expr {$south_row + $macro_height + $halo_y}]]
}

# Row pieces under 1 um, such as the sliver between the control store and the pool, are
# dropped, so that no cell stands in them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 1.0

# Zone edges from the placed macros
set contexts {}
set tags {}
foreach way {0 1} {
  foreach bank {0 1 2 3} {
    lappend contexts [macro_box [macro_named fakeram_256x64 u_ctx_w${way}_b$bank]]
  }
  foreach half {lo hi} {
    lappend tags [macro_box [macro_named fakeram_256x64 u_tag_w${way}_$half]]
  }
}
proc hull {boxes} {
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  foreach box $boxes {
    lassign $box a b c d
    lappend x0 $a; lappend y0 $b; lappend x1 $c; lappend y1 $d
  }
  list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]
}
lassign [hull $contexts] context_west - context_east context_top
lassign [hull $tags] tag_west tag_bottom tag_east -
lassign [macro_box [macro_named fakeram_256x64 u_cstore]] cstore_west cstore_bottom - -
lassign [macro_box [macro_named fakeregfile_128x64 u_pool]] - pool_bottom pool_east -
set context_top [expr {$context_top + $halo_y}]
set tag_bottom [expr {$tag_bottom - $halo_y}]
set tag_west [expr {$tag_west - $halo_x}]
set control_east [expr {$pool_east + $halo_x}]
set entry_east [expr {$cstore_west - $halo_x}]
set header_west [expr {$context_east + $halo_x}]
set miss_west [expr {$tag_east + $halo_x}]

# Zone table
# Each zone of the floorplan as rectangles in die coordinates, from the placed macros, for
# the density report of the first placement. The slot file's zone is held to 60%.
set zones [open $results/zones.txt w]
puts $zones "# zone name limit_pct x0 y0 x1 y1 ..., um, written by the floorplan stage"
puts $zones [format "zone entry - %.3f %.3f %.3f %.3f" $west $south $entry_east $north]
puts $zones [format "zone contexts - %.3f %.3f %.3f %.3f" $entry_east $south $header_west $context_top]
puts $zones [format "zone control - %.3f %.3f %.3f %.3f" $entry_east $context_top $control_east $north]
puts $zones [format "zone slot_file 60 %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
  $control_east $context_top $tag_west $north $tag_west $context_top $header_west $tag_bottom]
puts $zones [format "zone tags - %.3f %.3f %.3f %.3f" $tag_west $tag_bottom $miss_west $north]
puts $zones [format "zone header - %.3f %.3f %.3f %.3f" $header_west $south $miss_west $tag_bottom]
puts $zones [format "zone miss_install - %.3f %.3f %.3f %.3f" $miss_west $south $east $north]
close $zones

save_stage 2_1_floorplan
