# Skew within clk at one corner (SKEW_CORNER: SS, TT or FF) of SKEW_INPUT (.odb or .def),
# with SKEW_SPEF if given and placement estimates otherwise
set key clock_skew
set limit 80.0
set corner $::env(SKEW_CORNER)

if {[catch {
  source [file dirname [info script]]/read_design.tcl
  read_design $::env(SKEW_INPUT)
  set block [ord::get_db_block]
  set platform $::env(PLATFORM_DIR)

  proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    if {[regexp {^(BUF|HB)} $master]} { return buffer }
    if {[regexp {^ICG} $master]} { return gate }
    return sink
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }

  # Clock network from the clk port: every pin it clocks, with the tree's buffers and
  # inverters on the way. Clock gates pass the clock on but are not sinks.
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clk port"
  }
  set sinks {}
  set tree_cells 0
  set widest 0
  set pending [list [list [$port getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      switch [kind_of $inst] {
        buffer - inverter {
          incr tree_cells
          lappend pending [list [output_net $inst] [expr {$depth + 1}]]
        }
        gate {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pending [list [output_net $inst] $depth]
          }
        }
        default {
          lappend sinks [list $iterm $depth]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {$tree_cells == 0} {
    error "no clock tree on clk ([llength $sinks] sinks on the port's nets)"
  }
  set bare 0
  foreach sink $sinks {
    if {[lindex $sink 1] == 0} { incr bare }
  }
  if {$bare} {
    error "no clock tree above $bare of [llength $sinks] clk sinks"
  }
  # The tree builder keeps every clock net far below this fanout.
  if {$widest > 128} {
    error "no clock tree: a clk net drives $widest pins"
  }

  # Timer at this corner only
  foreach lib [lsort [glob $platform/lib/$corner/*.lib]] {
    read_liberty $lib
  }
  foreach lib [lsort [glob $platform/mem/*.lib]] {
    read_liberty $lib
  }
  create_clock -name clk -period 1111 [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
  set_propagated_clock [get_clocks clk]
  if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    set parasitics [file tail $::env(SKEW_SPEF)]
  } else {
    # The flow routes the clock on M5, so its estimates use that layer too.
    source $platform/rules/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }

  # Spread of the late rising arrival over every sink, memories included
  set earliest {}
  set latest {}
  set memories 0
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set pin [sta::db_to_sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clk arrival at [$iterm getName]"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr memories
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock_skew: %s %d sinks (%d memory pins), %d tree cells, %s" \
    $corner [llength $sinks] $memories $tree_cells $parasitics]
  puts [format "clock_skew: %s earliest %.1f ps at %s" $corner {*}$earliest]
  puts [format "clock_skew: %s latest %.1f ps at %s" $corner {*}$latest]
} message]} {
  puts "clock_skew: $message"
  puts "OWN $key none $limit FAIL"
  exit 2
}

puts [format "clock_skew: %s skew %.1f ps" $corner $skew]
if {$skew <= $limit} {
  puts [format "OWN %s %.1f %.1f PASS" $key $skew $limit]
} else {
  puts [format "OWN %s %.1f %.1f FAIL" $key $skew $limit]
  exit 1
}
