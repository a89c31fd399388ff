# Read-back of the hand-off views, one step a session
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_CHECK_OUT)
set step $::env(HANDOFF_CHECK_STEP)
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out

set misses 0
proc miss {text} {
  global misses
  puts "handoff_check: miss $text"
  incr misses
}
proc ok {text} {
  puts "handoff_check: ok $text"
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

proc um {dbu} {
  expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

proc read_lines {path} {
  set channel [open [need $path]]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# Ports of the netlist, from its module header: {direction range name}
proc netlist_ports {} {
  global views design
  set channel [open [need $views/$design.v]]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range high low name]} {
      lappend ports [list $direction $range $name]
    } elseif {[llength $ports] && [regexp {^\s*(wire|assign|\w+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $channel
  if {![llength $ports]} {
    error "no port declarations found in $views/$design.v"
  }
  return $ports
}

# Every port bit with its direction
proc port_bits {} {
  set bits {}
  foreach port [netlist_ports] {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set index $low} {$index <= $high} {incr index} {
        dict set bits "$name\[$index\]" $direction
      }
    } else {
      dict set bits $name $direction
    }
  }
  return $bits
}

# A parent that holds one instance of the block. With ports, every block pin goes to a
# parent port of the same name; without, to a net of its own.
proc write_parent {path with_ports} {
  global design
  set ports [netlist_ports]
  set lines {}
  if {$with_ports} {
    lappend lines "module handoff_parent ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
      lappend lines "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
    }
  } else {
    lappend lines "module handoff_parent ();"
    foreach port $ports {
      lappend lines "  wire [lindex $port 1] [lindex $port 2];"
    }
  }
  set connections [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }]
  lappend lines "  $design u_block ([join $connections {, }]);"
  lappend lines "endmodule"
  write_lines $path $lines
}

proc read_kit_lefs {} {
  global platform
  read_lef [need $platform/lef/tech.lef]
  foreach lef [lsort [glob $platform/lef/cells_*.lef]] {
    read_lef $lef
  }
}

# The die edge that a pin box touches
proc edge_of {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  if {$x0 == $dx0} { return west }
  if {$x1 == $dx1} { return east }
  if {$y0 == $dy0} { return south }
  if {$y1 == $dy1} { return north }
  return inside
}

# A slack that the timer reports for no path at all
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

switch $step {
  def {
    # The routed layout in the layout tool, and the pin and instance lists that the
    # other views are held to
    read_kit_lefs
    foreach lef [lsort [glob $platform/mem/*.lef]] {
      read_lef $lef
    }
    read_def [need $views/$design.def]
    set block [ord::get_db_block]
    set area [$block getDieArea]
    set die [list [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]]
    set pins [list [concat die $die]]
    set counts {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set type [$bterm getSigType]
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
      if {![llength $boxes]} {
        miss "$name has no pin shape in the DEF"
        continue
      }
      foreach box [lsort $boxes] {
        set edge [expr {$type eq "SIGNAL" ? [edge_of [lrange $box 1 4] $die] : "top"}]
        if {$edge eq "inside"} {
          miss "$name lies inside the die"
        }
        lappend pins [concat pin $name $type $edge $box]
        dict incr counts "$edge [lindex $box 0] $type"
      }
    }
    write_lines $out/def_pins.txt $pins

    set instances {}
    set macros 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
      if {![$inst isPlaced]} {
        miss "[$inst getName] is not placed"
      }
      if {[[$inst getMaster] isBlock]} {
        incr macros
      }
      lappend instances "[$inst getName] $master"
    }
    write_lines $out/def_instances.txt [lsort $instances]

    puts [format "handoff_check: die %.3f by %.3f um, %d instances without fill and taps, %d macros" \
      [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}] [llength $instances] $macros]
    dict for {key count} $counts {
      puts "handoff_check: pins $key $count"
    }
    ok "DEF read, [llength [$block getBTerms]] ports"
  }

  lef {
    # The abstract in the layout tool, against the DEF's pins, then placed in a parent
    # whose router must find an access point on every pin
    read_kit_lefs
    read_lef [need $views/$design.lef]
    set db [ord::get_db]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
      error "the LEF has no macro $design"
    }
    if {[$master getType] ne "BLOCK"} {
      miss "class [$master getType], expected BLOCK"
    }

    set reference {}
    foreach line [read_lines $out/def_pins.txt] {
      if {[lindex $line 0] eq "die"} {
        lassign [lrange $line 1 4] x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
      } else {
        lassign $line kind name type edge layer bx0 by0 bx1 by1
        dict lappend reference $name [list $layer [expr {$bx0 - $x0}] [expr {$by0 - $y0}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]]
        dict set types $name $type
      }
    }
    set size [list [um [$master getWidth]] [um [$master getHeight]]]
    if {abs([lindex $size 0] - $width) > 1e-6 || abs([lindex $size 1] - $height) > 1e-6} {
      miss "size $size, the DEF's die is $width by $height"
    } else {
      ok "size $width by $height um"
    }

    set seen {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      dict set seen $name 1
      if {![dict exists $reference $name]} {
        miss "$name is in the LEF and not in the DEF"
        continue
      }
      if {[$mterm getSigType] ne [dict get $types $name]} {
        miss "$name is [$mterm getSigType] in the LEF and [dict get $types $name] in the DEF"
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
      set expected [lsort [dict get $reference $name]]
      set boxes [lsort $boxes]
      if {[llength $boxes] != [llength $expected]} {
        miss "$name has [llength $boxes] shapes in the LEF and [llength $expected] in the DEF"
        continue
      }
      foreach box $boxes wanted $expected {
        set apart [tcl::mathfunc::max {*}[lmap a [lrange $box 1 4] b [lrange $wanted 1 4] { expr {abs($a - $b)} }]]
        if {[lindex $box 0] ne [lindex $wanted 0] || $apart > 1e-6} {
          miss "$name shape $box differs from the DEF's $wanted"
          break
        }
      }
    }
    dict for {name boxes} $reference {
      if {![dict exists $seen $name]} {
        miss "$name is in the DEF and has no pin in the LEF"
      }
    }
    ok "[dict size $seen] pins compared with the DEF"

    # Obstructions: M1 to M8 over the whole block, none on M9
    set covered {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set covered $layer 1
      }
      if {$layer eq "M9"} {
        miss "an obstruction on M9, where the supply pins are"
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
      if {![dict exists $covered $layer]} {
        miss "$layer is not obstructed over the whole block"
      }
    }

    # Placed in a parent with a margin of 20 um, on the site grid
    write_parent $out/parent_nets.v 0
    read_verilog $out/parent_nets.v
    link_design handoff_parent
    set margin 20.0
    initialize_floorplan -site asap7sc7p5t \
      -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
      -core_area [list 1.08 1.08 [expr {$width + 2 * $margin - 1.08}] [expr {$height + 2 * $margin - 1.08}]]
    source $platform/rules/make_tracks.tcl
    place_inst -name u_block -location [list 20.088 20.25] -status FIRM
    if {[catch {pin_access} message]} {
      miss "pin access: $message"
    } else {
      ok "every pin of the placed block has an access point"
    }
  }

  netlist {
    # The netlist against the kit's and the memories' LEF and Liberty, and against the
    # layout's instances
    read_kit_lefs
    foreach lef [lsort [glob $platform/mem/*.lef]] {
      read_lef $lef
    }
    set libraries [lsort [concat [glob $platform/lib/SS/*.lib] [glob $platform/mem/*.lib]]]
    foreach lib $libraries {
      read_liberty $lib
    }
    read_verilog [need $views/$design.v]
    link_design $design
    set instances {}
    set unmodelled 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      lappend instances "$name [[$inst getMaster] getName]"
      if {[get_property [get_cells $name] liberty_cell] eq ""} {
        miss "$name ([[$inst getMaster] getName]) has no Liberty cell"
        incr unmodelled
      }
    }
    set instances [lsort $instances]
    set layout [read_lines $out/def_instances.txt]
    if {$instances ne $layout} {
      set only_netlist [llength [lmap line $instances { if {$line in $layout} continue; set line }]]
      set only_layout [llength [lmap line $layout { if {$line in $instances} continue; set line }]]
      miss "the netlist's instances differ from the DEF's: $only_netlist only in the netlist, $only_layout only in the DEF"
    } else {
      ok "[llength $instances] instances, each with its master, as in the DEF"
    }
    if {!$unmodelled} {
      ok "every instance has a Liberty cell at SS"
    }
    set ports [port_bits]
    set netlist_ports [llength [[ord::get_db_block] getBTerms]]
    if {$netlist_ports != [dict size $ports]} {
      miss "$netlist_ports ports linked, [dict size $ports] declared"
    }
  }

  liberty {
    # One corner's timing view in the timer, behind a parent with the block's own
    # drivers and loads; every data port must be timed through it
    set corner $::env(HANDOFF_CORNER)
    read_kit_lefs
    read_lef [need $views/$design.lef]
    foreach lib [lsort [glob $platform/lib/$corner/*.lib]] {
      read_liberty $lib
    }
    read_liberty [need $views/${design}_$corner.lib]
    if {![llength [get_lib_cells -quiet ${design}_$corner/$design]]} {
      error "the view has no cell ${design}_$corner/$design"
    }
    write_parent $out/parent_ports.v 1
    read_verilog $out/parent_ports.v
    link_design handoff_parent

    set bits [port_bits]
    dict for {name direction} $bits {
      set pin [get_pins -quiet u_block/$name]
      if {![llength $pin]} {
        miss "$name has no pin in the view"
      } elseif {[get_property $pin direction] ne $direction} {
        miss "$name is [get_property $pin direction] in the view, $direction in the netlist"
      }
    }

    # Clock of each port: the ring and scan chain 7 on ring_clk, the rest on clk
    create_clock -name clk -period 1111 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
    set_load 10 [all_outputs]
    set ring [get_ports {ring_in_* ring_out_* scan_in[7] scan_out[7] ring_rst_n}]
    set core [get_ports {hdr_* res_* miss_* inst_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
      scan_in[5] scan_in[6] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] rst_n}]
    foreach {clock ports} [list clk $core ring_clk $ring] {
      set_input_delay -clock $clock 0 [get_ports -quiet -filter "direction == input" $ports]
      set_output_delay -clock $clock 0 [get_ports -quiet -filter "direction == output" $ports]
    }

    # Ports that are timed on one side or none: the unread header bits, scan_en, which is
    # held in the mode of the views and gets no input delay here, and the resets, which
    # have no hold check
    set untimed {scan_en}
    for {set index 216} {$index < 256} {incr index} {
      lappend untimed "hdr_data\[$index\]"
    }
    set setup_only {rst_n ring_rst_n}
    set arcs 0
    dict for {name direction} $bits {
      if {$name in {clk ring_clk}} continue
      set setup [get_property [get_ports $name] slack_max]
      set hold [get_property [get_ports $name] slack_min]
      if {$name in $untimed} {
        if {[timed $setup] || [timed $hold]} {
          miss "$name is timed through the view, and the block leaves it untimed"
        }
        continue
      }
      if {![timed $setup]} {
        miss "$name has no setup or delay arc"
      }
      if {$name in $setup_only} {
        if {[timed $hold]} {
          miss "$name has a hold check, which the block leaves out"
        }
      } elseif {![timed $hold]} {
        miss "$name has no hold or minimum delay arc"
      }
      incr arcs
    }
    ok "[dict size $bits] pins, $arcs ports timed through the view at $corner"
  }

  sdc {
    # One mode's written constraints on the netlist with the SPEF, at SS
    set mode $::env(HANDOFF_MODE)
    set tool $::env(HANDOFF_CHECK_TOOL)
    read_kit_lefs
    foreach lef [lsort [glob $platform/mem/*.lef]] {
      read_lef $lef
    }
    foreach lib [lsort [concat [glob $platform/lib/SS/*.lib] [glob $platform/mem/*.lib]]] {
      read_liberty $lib
    }
    read_verilog [need $views/$design.v]
    link_design $design
    read_spef [need $views/$design.spef]
    read_sdc [need $views/${design}_$mode.sdc]
    read_spef $views/$design.spef

    # Every driver with a load has its parasitics. Drivers without one (unread input
    # ports, unused macro and adder outputs) have no wire to extract. An adder output
    # that synthesis left open has no net at all, which the timer gives as NULL.
    report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$tool.txt
    set loose 0
    foreach line [read_lines $out/annotation_${mode}_$tool.txt] {
      if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
      if {$net eq "" || $net eq "NULL"} {
        incr loose
        continue
      }
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads} {
        miss "$name drives $loads loads and has no parasitics"
      } else {
        incr loose
      }
    }
    ok "parasitics on every driver with a load, $loose drivers without one"

    # Gaps in the constraints. The unread header bits are the one listed gap.
    check_setup -verbose > $out/check_setup_${mode}_$tool.txt
    set channel [open $out/check_setup_${mode}_$tool.txt]
    set gaps [split [read -nonewline $channel] \n]
    close $channel
    foreach line $gaps {
      if {[regexp {^\s+(hdr_data\[(\d+)\])\s*$} $line -> name index] && $index >= 216} continue
      if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} continue
      if {[string trim $line] ne ""} {
        miss "check_setup: [string trim $line]"
      }
    }
    puts [format "handoff_check: %s worst setup slack %.1f, hold slack %.1f" $mode \
      [sta::worst_slack -max] [sta::worst_slack -min]]
    ok "$mode constraints read on the netlist"
  }

  exceptions {
    # Every exception of one mode's written constraints, with the endpoints it covers:
    # those of the paths between its -from and -to, or for a case analysis the register
    # inputs that it holds constant beyond the tie cells. An exception that covers
    # nothing is a miss.
    set mode $::env(HANDOFF_MODE)
    read_kit_lefs
    foreach lef [lsort [glob $platform/mem/*.lef]] {
      read_lef $lef
    }
    foreach lib [lsort [concat [glob $platform/lib/SS/*.lib] [glob $platform/mem/*.lib]]] {
      read_liberty $lib
    }
    read_verilog [need $views/$design.v]
    link_design $design
    read_spef [need $views/$design.spef]
    set sdc [need $views/${design}_$mode.sdc]
    read_sdc $sdc
    read_spef $views/$design.spef

    proc held_inputs {} {
      set held {}
      foreach pin [all_registers -data_pins] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          dict set held [get_full_name $pin] 1
        }
      }
      return $held
    }

    # Register inputs that each case analysis holds alone, beyond those of the tie cells
    set lines [split [string map [list "\\\n" " "] [join [read_lines $sdc] \n]] \n]
    set cases {}
    foreach line $lines {
      if {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
        dict set cases $port $value
        unset_case_analysis [get_ports $port]
      }
    }
    set tied [held_inputs]
    set case_ends {}
    dict for {port value} $cases {
      set_case_analysis $value [get_ports $port]
      dict set case_ends $port {}
      foreach pin [dict keys [held_inputs]] {
        if {![dict exists $tied $pin]} {
          dict set case_ends $port $pin 1
        }
      }
      unset_case_analysis [get_ports $port]
    }
    dict for {port value} $cases {
      set_case_analysis $value [get_ports $port]
    }

    set report {}
    set union {}
    set number 0
    foreach line $lines {
      if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_case_analysis|set_disable_timing|set_clock_groups)\s} $line -> command]} continue
      incr number
      set endpoints {}
      if {$command eq "set_case_analysis"} {
        regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port
        set endpoints [dict get $case_ends $port]
        set summary "set_case_analysis $value $port"
      } elseif {$command in {set_max_delay set_false_path}} {
        set points {}
        foreach option {from to} {
          set pattern "-$option "
          append pattern {(\[list .*?\]\]|\[get_\w+ \{[^\}]*\}\])}
          if {[regexp -- $pattern $line -> object]} {
            lappend points -$option [eval [string range $object 1 end-1]]
          }
        }
        # A hold false path covers the endpoints of the same paths' setup checks
        foreach end [find_timing_paths {*}$points -path_delay max -unconstrained -group_path_count 10000000 -endpoint_path_count 1] {
          dict set endpoints [get_full_name [get_property $end endpoint]] 1
        }
        set summary [string range [regsub -all {\s+} $line { }] 0 120]
      } else {
        miss "$command is not counted by this check: $line"
        continue
      }
      if {![dict size $endpoints]} {
        miss "exception $number covers no endpoint: $summary"
      }
      set groups {}
      foreach pin [dict keys $endpoints] {
        dict set union $pin 1
        regsub {/[^/]+$} $pin {} register
        regsub -all {\[\d+\]} $register {[*]} register
        regsub {\$_\w+$} $register {} register
        dict incr groups $register
      }
      lappend report "exception $number, $mode: $summary"
      lappend report "  [dict size $endpoints] endpoints"
      foreach {register count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        lappend report "  $count $register"
      }
    }
    lappend report "$mode: $number exceptions, [dict size $union] endpoints covered"
    write_lines $out/exceptions_$mode.txt $report
    puts "handoff_check: $mode $number exceptions, [dict size $union] endpoints covered"
    ok "$mode exceptions counted"
  }

  reference {
    # Clock arrival at the registers that sign-off's port budgets count from, in the
    # final database with sign-off's parasitics and the written func constraints
    set ::clock_tree_built 1
    read_db [need $views/$design.odb]
    foreach lib [lsort [concat [glob $platform/lib/SS/*.lib] [glob $platform/mem/*.lib]]] {
      read_liberty $lib
    }
    read_spef [need $views/$design.spef]
    read_sdc [need $views/${design}_func.sdc]
    set lines {}
    foreach {clock pin} $::env(HANDOFF_REFERENCE_PINS) {
      set late [get_property [get_pins $pin] arrival_max_rise]
      set early [get_property [get_pins $pin] arrival_min_rise]
      if {![timed $late] || ![timed $early]} {
        error "$pin has no clock arrival"
      }
      lappend lines "$clock $late $early"
      ok "$clock reaches $pin at $early to $late"
    }
    write_lines $out/reference.txt $lines
  }

  boundary {
    # The SS view behind a parent with the block's drivers, loads and port budgets, each
    # budget counted from the same register clock as in sign-off. Port slacks go to a
    # file, to be set beside sign-off's own.
    read_kit_lefs
    read_lef [need $views/$design.lef]
    foreach lib [lsort [glob $platform/lib/SS/*.lib]] {
      read_liberty $lib
    }
    read_liberty [need $views/${design}_SS.lib]
    write_parent $out/parent_ports.v 1
    read_verilog $out/parent_ports.v
    link_design handoff_parent

    foreach line [read_lines $out/reference.txt] {
      lassign $line clock late early
      dict set arrival $clock max $late
      dict set arrival $clock min $early
    }
    set budgets {}
    set resets {}
    foreach line [read_lines $views/${design}_func.sdc] {
      if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> clock period port]} {
        create_clock -name $clock -period $period [get_ports $port]
      } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
        set_clock_uncertainty -$side $value [get_clocks $clock]
      } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin .* \[get_ports \{(\S+)\}\]$} \
          $line -> kind value clock side port]} {
        lappend budgets [list $kind $value $clock $side $port]
      } elseif {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -add_delay \[get_ports \{(\S+)\}\]$} $line -> value clock port]} {
        lappend resets [list $value $clock $port]
      }
    }
    set text [join [read_lines $views/${design}_func.sdc] \n]
    if {![regexp {set_max_delay -ignore_clock_latency\\\s+-from \[list ((?:\[get_ports \{[^\}]+\}\]\\?\s*)+)\] (\S+)} $text -> listed bound]} {
      error "no bound on the resets in ${design}_func.sdc"
    }
    set bounded [regexp -all -inline {[^\{\}\s]+(?=\}\])} $listed]
    if {![llength $budgets]} {
      error "no port budgets with a reference pin in ${design}_func.sdc"
    }
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
    set_load 10 [get_ports *]

    # The parent derates its cells as the block does, the view among them. The view's
    # delay arcs carry no derate of their own, and its checks already carry the block's.
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # A budget counts from the reference register's late clock arrival for setup and its
    # early one for hold. An output's delay moves the required time the other way.
    foreach budget $budgets {
      lassign $budget kind value clock side port
      if {$kind eq "input"} {
        set_input_delay -clock $clock -$side -add_delay [expr {$value + [dict get $arrival $clock $side]}] [get_ports $port]
      } else {
        set_output_delay -clock $clock -$side -add_delay [expr {$value - [dict get $arrival $clock $side]}] [get_ports $port]
      }
    }

    # The resets as in the block: clocked inputs bounded by set_max_delay without clock
    # latency and with no hold check
    foreach reset $resets {
      lassign $reset value clock port
      if {$port ni $bounded} {
        error "$port has an input delay without a reference and no bound"
      }
      set_input_delay -clock $clock $value [get_ports $port]
    }
    set_max_delay $bound -ignore_clock_latency -from [get_ports $bounded]
    set_false_path -hold -from [get_ports $bounded]

    set lines {}
    foreach port [lsort -unique [lmap budget $budgets { lindex $budget 4 }]] {
      lappend lines "$port [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]"
    }
    foreach port $bounded {
      lappend lines "$port [get_property [get_ports $port] slack_max] none"
    }
    write_lines $out/boundary_view.txt $lines
    ok "[llength $lines] ports timed through the SS view"
  }

  compare {
    # Each group's worst port against sign-off's own timing of the same ports, as the
    # largest external delay that setup allows and the least that hold allows, both from
    # the budget and the slack. The spread is the view's slack less sign-off's over the
    # group's ports, so a positive one means the view is looser than the block.
    set budget {}
    set direction {}
    set view {}
    set block {}
    set spread {}
    foreach line [read_lines $views/${design}_func.sdc] {
      if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{\S+\}\] -(min|max) .* \[get_ports \{(\S+)\}\]$} $line -> kind value side port]} {
        dict set budget $port $side $value
        dict set direction $port $kind
      } elseif {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{\S+\}\] -add_delay \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        dict set budget $port max $value
        dict set direction $port input
      }
    }
    foreach line [read_lines $out/boundary_view.txt] {
      lassign $line port setup hold
      dict set view $port max $setup
      if {$hold ne "none"} {
        dict set view $port min $hold
      }
    }
    # Sign-off's worst path of each endpoint, in ns: an input is the startpoint of its
    # register's path, an output is an endpoint
    foreach line [read_lines $::env(HANDOFF_SIGNOFF_TIMING)] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack"} continue
      lassign $fields - side type - slack endpoint startpoint
      set port [expr {[string match output* $type] ? $endpoint : $startpoint}]
      if {![dict exists $budget $port]} continue
      set slack [expr {1000.0 * $slack}]
      if {![dict exists $block $port $side] || $slack < [dict get $block $port $side]} {
        dict set block $port $side $slack
      }
    }

    set groups {
      "header link" {hdr_*}
      "result link" {res_*}
      "miss/install link" {miss_* inst_*}
      "ring" {ring_in_* ring_out_*}
      "scan" {scan_in* scan_out*}
      "resets" {rst_n ring_rst_n}
    }
    # A view looser than the block by more than this hides a miss at the parent
    set tolerance 2.0
    set rows {}
    set untimed 0
    foreach {group patterns} $groups {
      foreach kind {input output} {
        set worst {}
        dict for {port sides} $budget {
          if {[dict get $direction $port] ne $kind} continue
          if {![llength [lmap pattern $patterns { if {![string match $pattern $port]} continue; set port }]]} continue
          set found {}
          set sides_timed [dict keys $sides]
          foreach source {view block} {
            foreach side $sides_timed {
              set table [set $source]
              if {[dict exists $table $port $side] && [timed [dict get $table $port $side]]} {
                lappend found "$source $side"
              }
            }
          }
          if {![llength $found]} {
            incr untimed
            continue
          }
          if {[llength $found] < 2 * [llength $sides_timed]} {
            miss "$port is timed only as [join $found {, }]"
            continue
          }
          foreach source {view block} {
            set table [set $source]
            set setup [expr {[dict get $sides max] + [dict get $table $port max]}]
            set hold [expr {"min" in $sides_timed ? [dict get $sides min] - [dict get $table $port min] : -1e30}]
            if {![dict exists $worst $source]} {
              dict set worst $source [list $setup $port $hold $port]
            }
            lassign [dict get $worst $source] least least_port most most_port
            if {$setup < $least} { set least $setup; set least_port $port }
            if {$hold > $most} { set most $hold; set most_port $port }
            dict set worst $source [list $least $least_port $most $most_port]
          }
          foreach {side check} {max setup min hold} {
            if {$side ni $sides_timed} continue
            set looser [expr {[dict get $view $port $side] - [dict get $block $port $side]}]
            dict lappend spread "$group $kind $check" $looser
            if {$looser > $tolerance} {
              miss [format "%s: the view's %s slack is %.1f ps over sign-off's" $port $check $looser]
            }
          }
        }
        if {![dict exists $worst view]} continue
        lassign [dict get $worst view] view_setup view_setup_port view_hold view_hold_port
        lassign [dict get $worst block] block_setup block_setup_port block_hold block_hold_port
        set setup_spread [dict get $spread "$group $kind setup"]
        set row [format "%-18s %-6s %8.1f %8.1f %+7.1f..%+.1f" $group $kind $view_setup $block_setup \
          [tcl::mathfunc::min {*}$setup_spread] [tcl::mathfunc::max {*}$setup_spread]]
        if {[dict exists $spread "$group $kind hold"]} {
          set hold_spread [dict get $spread "$group $kind hold"]
          append row [format "   %8.1f %8.1f %+7.1f..%+.1f   %s %s" $view_hold $block_hold \
            [tcl::mathfunc::min {*}$hold_spread] [tcl::mathfunc::max {*}$hold_spread] $view_setup_port $view_hold_port]
        } else {
          append row [format "   %8s %8s %16s   %s" - - - $view_setup_port]
        }
        lappend rows $row
      }
    }
    set header [format "%-18s %-6s %8s %8s %16s   %8s %8s %16s   %s" group ports \
      view sign-off view-sign-off view sign-off view-sign-off "worst ports in the view"]
    set title "# ps at SS: the largest external delay that setup allows and the least that hold allows,\
      each with the range over the group's ports of the view's slack less sign-off's (positive: the view is looser)"
    write_lines $out/boundary.txt [concat [list $title $header] $rows]
    foreach line [concat [list $header] $rows] {
      puts "handoff_check: $line"
    }
    ok "$untimed ports with a budget are timed neither in the view nor in sign-off"
  }

  default {
    error "unknown step $step"
  }
}

if {$misses} {
  puts "handoff_check: $step FAIL, $misses misses"
  exit 1
}
puts "handoff_check: $step PASS"
