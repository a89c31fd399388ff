# Hand-off views of the final layout, one step a session
source $::env(FLOW_DIR)/setup.tcl
set handoff $::env(HANDOFF_DIR)
set parasitics $::env(HANDOFF_SPEF)
set work $::env(HANDOFF_WORK)
file mkdir $handoff $work
set ::clock_tree_built 1

# A mode's constraints without the driving cells, for the timing views. A driving cell
# at the clock port would be counted into every arc of the view, and the parent times
# its own drivers.
proc sdc_without_drivers {mode} {
  global constraints work
  set source [open $constraints/$mode.sdc]
  set lines [split [read $source] \n]
  close $source
  set copy $work/${mode}_views.sdc
  set sink [open $copy w]
  puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $sink
  return $copy
}

# The SPEF comes before the constraints, whose port budgets count from the registers'
# mean clock arrival, and again after them, so that the ports' loads are timed with it.
proc read_timed {sdc} {
  global parasitics
  read_spef $parasitics
  read_sdc $sdc
  read_spef $parasitics
}

switch $::env(HANDOFF_STEP) {
  abstract {
    read_db $results/6_final.odb
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef

    # M9 holds nothing but the VDD and VSS straps, which are the supply pins. Its
    # obstruction over the whole block is dropped, so that the chip's grid can land on
    # the pins. M1 to M8 stay obstructed over the whole block.
    set source [open $work/abstract.lef]
    set lines [split [read -nonewline $source] \n]
    close $source
    set kept {}
    set in_obstruction 0
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
      } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skip 0
      } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skip [expr {$layer eq "M9"}]
      }
      if {!$skip} {
        lappend kept $line
      }
    }
    set sink [open $handoff/$design.lef w]
    puts $sink [join $kept \n]
    close $sink
  }

  sdc {
    # From the final netlist rather than the database, whose supply ports would be
    # written into the port loads and match nothing in the netlist
    set mode $::env(HANDOFF_MODE)
    foreach lef [kit_lefs] {
      read_lef $lef
    }
    foreach lib [kit_libs SS] {
      read_liberty $lib
    }
    read_verilog $results/6_final.v
    link_design $design
    read_timed $constraints/$mode.sdc
    write_sdc -map_hpins $handoff/${design}_$mode.sdc
  }

  liberty {
    set corner $::env(HANDOFF_CORNER)
    read_db $results/6_final.odb
    foreach lib [kit_libs $corner] {
      read_liberty $lib
    }
    set sdc [sdc_without_drivers func]
    read_timed $sdc
    set view $handoff/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner $view

    # Reset bounds
    # The asynchronous resets are bounded from the pin with set_max_delay and no clock
    # latency, which the model can't hold, so it gives them an ordinary setup check that
    # credits the block's clock insertion delay. Their setup tables are set to the
    # block's own share of the bound, the delay from the pin to the synchronizer with its
    # setup time, so that a parent that bounds its reset nets the same way checks
    # exactly the block's bound.
    set source [open $sdc]
    set text [read $source]
    close $source
    if {![regexp {set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^\}]+)\}\]} $text -> bound resets]} {
      error "handoff: no reset bound in $sdc"
    }
    # The share is taken behind the block's own driving cell, which the timing session
    # leaves out for the clock's sake, from the driver's arrival at the reset's loads.
    set source [open $constraints/func.sdc]
    set text [read $source]
    close $source
    if {![regexp {set_driving_cell\s+-lib_cell\s+(\S+)} $text -> driver]} {
      error "handoff: no driving cell in $constraints/func.sdc"
    }
    set_driving_cell -lib_cell $driver [get_ports $resets]

    # The reset paths' slack is sign-off's own at this corner. The driver's share is its
    # delay to the port alone: a parent sees the view's pin capacitance and no wire, so
    # the wire from the pin to the loads stays in the block's share (3.2 ps for the 2:1
    # derivative's ring reset).
    set timing_file $::env(HANDOFF_TIMING)/$corner/sta.tsv
    if {![file isfile $timing_file]} {
      error "handoff: no sign-off timing in $timing_file"
    }
    set signoff_slack {}
    set source [open $timing_file]
    foreach line [split [read $source] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
      set port [lindex $fields 6]
      if {$port ni $resets} continue
      set slack [expr {1000.0 * [lindex $fields 4]}]
      if {![dict exists $signoff_slack $port] || $slack < [dict get $signoff_slack $port]} {
        dict set signoff_slack $port $slack
      }
    }
    close $source
    set shares {}
    foreach port $resets {
      if {![dict exists $signoff_slack $port]} {
        error "handoff: sign-off timed no path from $port in $timing_file"
      }
      set driver_delay [tcl::mathfunc::max 0 [get_property [get_ports $port] arrival_max_rise] \
        [get_property [get_ports $port] arrival_max_fall]]
      dict set shares $port [expr {$bound - [dict get $signoff_slack $port] - $driver_delay}]
    }
    set source [open $view]
    set lines [split [read -nonewline $source] \n]
    close $source
    set pin ""
    set setup 0
    set edited {}
    set lines_out {}
    foreach line $lines {
      if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
        set setup 0
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set setup 0
      } elseif {[regexp {timing_type : setup_rising;} $line]} {
        set setup 1
      } elseif {$setup && [dict exists $shares $pin] && [regexp {^(\s*(values\()?")([^"]*)(".*)$} $line -> head opening numbers tail]} {
        set share [format %.2f [dict get $shares $pin]]
        set line "$head[join [lmap number [split $numbers ,] { set share }] ,]$tail"
        dict incr edited $pin
      }
      lappend lines_out $line
    }
    foreach port $resets {
      if {![dict exists $edited $port]} {
        error "handoff: $port has no setup check in $view"
      }
      puts [format "handoff: %s setup checks hold the block's share %.2f of the %s bound" $port [dict get $shares $port] $bound]
    }
    set text [join $lines_out \n]
    set sink [open $view w]
    puts $sink $text
    close $sink
  }
}
