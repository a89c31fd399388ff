# Gate for the CI flow: constraints in one mode, macro legality and supply connections
source $::env(FLOW_DIR)/setup.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
read_db $results/$stage.odb
read_slow_libs
set_layout_rc
set ::clock_tree_built 0
read_sdc $constraints/$mode.sdc
puts "check: constraints of $mode read"

set failures 0
proc fail {text} {
  global failures
  puts "check: FAIL $text"
  incr failures
}

# Macros: placed, upright or mirrored, inside the core, on the site grid in x and
# the M4 tracks in y, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [dbu 0.054]
set track_pitch [dbu 0.048]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $track_pitch} {
    fail "$name is off the site grid or the M4 tracks"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Unconstrained endpoints
set reports $results/reports
file mkdir $reports
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained_$mode.txt
set channel [open $reports/unconstrained_$mode.txt]
set open_ends 0
foreach line [split [read $channel] \n] {
  set end [string trim $line]
  if {$end eq "" || [string match Warning:* $end]} continue
  if {$open_ends < 20} {
    fail "$end is unconstrained in $mode"
  }
  incr open_ends
}
close $channel
puts "check: endpoints of $mode listed, $open_ends unconstrained"

# Supplies: every supply pin on its own net, and both nets whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$open_pins < 20} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 20} {
  fail "[expr {$open_pins - 20}] more supply pins off their net"
}
# The cells of a global placement are not on their rows yet, so the grid is checked
# for its own shapes and the pins above for their nets.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}
puts "check: supplies checked"

if {$failures} {
  puts "check: $failures failures in $stage"
  exit 1
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/$stage.v
puts "check: $stage passed the layout checks"
