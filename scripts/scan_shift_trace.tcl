# Scan chains of a netlist, traced from each scan_in to its scan_out
# Reads SCAN_NETLIST with the kit in PLATFORM_DIR and writes SCAN_WORK/chains.txt and
# SCAN_WORK/scan_chain_table.sv for the shift simulation.

set top [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "lovell_toe"}]
set platform $::env(PLATFORM_DIR)
set work $::env(SCAN_WORK)

read_lef $platform/lef/tech.lef
foreach lef [lsort [glob $platform/lef/cells_*.lef $platform/mem/*.lef]] {
  read_lef $lef
}
read_verilog $::env(SCAN_NETLIST)
link_design $top
set block [ord::get_db_block]

set problems {}
proc problem {text} {
  global problems
  lappend problems $text
  puts "scan_shift: $text"
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $master]} { return inverter }
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[regexp {^ICG} $master]} { return gate }
  if {[$inst findITerm SI] ne "NULL"} { return scan_flop }
  return other
}

# The clock port behind a clock pin, through the tree's buffers and clock gates
proc clock_port {inst} {
  set net [net_of $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    switch [kind_of $driver] {
      buffer - inverter { set net [net_of $driver A] }
      gate { set net [net_of $driver CLK] }
      default { return "" }
    }
  }
  return ""
}

# Scan inputs and scan ports that a net reaches through buffers and inverters, each
# as {kind object inversions}
proc scan_loads {net inversions depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} { return $found }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match {scan_out*} [$port getName]]} {
      lappend found [list port $port $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind_of $inst] {
      scan_flop {
        if {$pin eq "SI"} { lappend found [list flop $inst $inversions] }
      }
      buffer {
        lappend found {*}[scan_loads [net_of $inst Y] $inversions [expr {$depth + 1}]]
      }
      inverter {
        lappend found {*}[scan_loads [net_of $inst Y] [expr {1 - $inversions}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Chains by scan_in index
set chain_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    dict set chain_ports $index $port
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[kind_of $inst] eq "scan_flop"} { incr scan_flops }
}
if {![dict size $chain_ports]} {
  problem "no scan_in ports"
}

set chains {}
set on_chain 0
foreach index [lsort -integer [dict keys $chain_ports]] {
  set net [[dict get $chain_ports $index] getNet]
  set length 0
  set inverted 0
  set clocks {}
  set end ""
  while {$length <= $scan_flops} {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      set where [expr {$length ? "after flop $length ([$last getName])" : "at scan_in\[$index\]"}]
      if {[llength $loads]} {
        problem "chain $index branches to [llength $loads] scan inputs $where"
      } else {
        problem "chain $index reaches no scan input or scan_out $where"
      }
      break
    }
    lassign [lindex $loads 0] kind object inversions
    set inverted [expr {$inverted ^ $inversions}]
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set last $object
    incr length
    dict incr clocks [clock_port $object]
    if {[set output [net_of $object QN]] ne "NULL"} {
      set inverted [expr {1 - $inverted}]
      set net $output
    } else {
      set net [net_of $object Q]
    }
  }
  if {$end eq ""} {
    if {$length > $scan_flops} {
      problem "chain $index runs in a loop"
    }
    continue
  }
  incr on_chain $length
  if {$end ne "scan_out\[$index\]"} {
    problem "chain $index ends at $end"
  }
  if {$length == 0} {
    problem "chain $index has no flops"
  }
  if {[dict size $clocks] != 1} {
    problem "chain $index mixes clock domains: $clocks"
  }
  set clock [lindex [dict keys $clocks] 0]
  if {$clock ni {clk ring_clk}} {
    problem "chain $index is clocked from '$clock'"
  }
  puts "scan_shift: chain $index, $length flops on $clock, [expr {$inverted ? {inverted} : {not inverted}}]"
  lappend chains [list $index $length $inverted $clock]
}
if {$on_chain != $scan_flops} {
  problem "[expr {$scan_flops - $on_chain}] of $scan_flops scan flops on no chain"
}

# Chain table for the simulation
set table [open $work/chains.txt w]
puts $table "chain\tlength\tinverted\tclock"
foreach chain $chains {
  puts $table [join $chain \t]
}
close $table

set package [open $work/scan_chain_table.sv w]
puts $package "package scan_chain_table;"
puts $package "  localparam int CHAINS = [llength $chains];"
puts $package "  localparam int INDEX \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 0}] {, }]};"
puts $package "  localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 1}] {, }]};"
puts $package "  localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 2}] {, }]};"
puts $package "endpackage"
close $package

puts "scan_shift: traced [llength $chains] chains, $on_chain of $scan_flops scan flops, [llength $problems] problems"
