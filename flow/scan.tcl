# Scan: flops to scan flops after the floorplan, chains by location after global placement
source $::env(FLOW_DIR)/setup.tcl

set chain_count 8
# The ring_clk flops shift on the last chain; the constraints time scan_in[7] and
# scan_out[7] on ring_clk.
set ring_chain 7
set sync_first $::env(SCAN_SYNC_FIRST)

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  $iterm getNet
}

proc scan_flops {} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_enable_net {} {
  global block
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan: no scan_en port"
  }
  $port getNet
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {inst} {
  set net [net_of $inst CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of $cell CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [net_of $cell A]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

switch $::env(SCAN_STEP) {
  swap {
    load_stage 2_3_pdn
    set block [ord::get_db_block]
    set db [ord::get_db]
    hook scan_swap

    # Each flop becomes the scan flop of its size, keeping its name and nets. ASAP7's
    # scan flops have QN only, like the plain ones that synthesis used.
    set enable [scan_enable_net]
    set swapped 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
      set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
      if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master_name"
      }
      set name [$inst getName]
      set group [$inst getGroup]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [net_of $inst $pin]
      }
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $scan_master $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      # A flop held to a region by the pins stage stays in it
      if {$group ne "NULL"} {
        $group addInst $scan_inst
      }
      [$scan_inst findITerm SE] connect $enable
      incr swapped
    }
    puts "scan: $swapped flops swapped"
    global_connect

    save_stage 3_1_scan_swap
  }

  stitch {
    load_stage 3_2_global
    set block [ord::get_db_block]
    hook scan_stitch

    # Synchronizer first stages travel with their second stage, so the first stage
    # drives nothing but its own second stage and no chain ends on it.
    set follower {}
    set seconds {}
    foreach inst [scan_flops] {
      if {![string match $sync_first [$inst getName]]} continue
      set out [net_of $inst QN]
      set next ""
      foreach iterm [$out getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[$cell getMaster] getName]]} {
          set next $cell
        } elseif {[$iterm isInputSignal] && [string match INV* [[$cell getMaster] getName]]} {
          foreach load [[net_of $cell Y] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[$flop getMaster] getName]]} {
              set next $flop
            }
          }
        }
      }
      if {$next eq ""} {
        error "scan: no second stage behind [$inst getName]"
      }
      dict set follower [$inst getName] $next
      dict set seconds [$next getName] 1
    }

    # Flops by clock domain, each synchronizer as one item at its first stage
    set core {}
    set ring {}
    foreach inst [scan_flops] {
      if {[dict exists $seconds [$inst getName]]} continue
      set source [clock_source $inst]
      set item [list {*}[center $inst] $inst]
      switch $source {
        clk { lappend core $item }
        ring_clk { lappend ring $item }
        default { error "scan: [$inst getName] is clocked by '$source'" }
      }
    }

    # Chains 0 to 6 take bands of clk flops from south to north, equal in count. Each
    # chain runs east along the north half of its band and back west along the south
    # half, so it starts and ends by its pins on the west edge.
    proc band_order {items} {
      set by_y [lsort -real -index 1 $items]
      set half [expr {[llength $by_y] / 2}]
      set south_half [lrange $by_y 0 [expr {$half - 1}]]
      set north_half [lrange $by_y $half end]
      concat [lsort -real -index 0 $north_half] [lsort -real -decreasing -index 0 $south_half]
    }

    set chains {}
    set core [lsort -real -index 1 $core]
    set core_chains [expr {$chain_count - 1}]
    set total [llength $core]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
      set first [expr {$chain * $total / $core_chains}]
      set last [expr {($chain + 1) * $total / $core_chains - 1}]
      dict set chains $chain [band_order [lrange $core $first $last]]
    }
    dict set chains $ring_chain [band_order $ring]

    # Stitch: scan_in, then each flop's QN into the next SI, and the last QN to scan_out
    set report [open $results/scan_chains.txt w]
    puts $report "chain\tclock\tflops\tfirst\tlast"
    dict for {chain items} $chains {
      set port_in [$block findBTerm "scan_in\[$chain\]"]
      set port_out [$block findBTerm "scan_out\[$chain\]"]
      set net [$port_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net
      }
      set length 0
      set order {}
      foreach item $items {
        set inst [lindex $item 2]
        lappend order $inst
        if {[dict exists $follower [$inst getName]]} {
          lappend order [dict get $follower [$inst getName]]
        }
      }
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [net_of $inst QN]
        incr length
      }

      # scan_out was tied low until now
      set old [$port_out getNet]
      $port_out connect $net
      if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
          foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old
        }
      }
      set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
      puts $report "$chain\t$clock\t$length\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    }
    close $report

    save_stage 3_3_scan_stitch
  }
}
