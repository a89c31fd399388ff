# Kit, libraries, constraints and stage files shared by every layout stage
set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set constraints $::env(CONSTRAINTS_DIR)
file mkdir $results

# Level settings
# The 900 MHz levels run on the defaults below. A level of its own (the 1 GHz grade) names
# a Tcl file in LEVEL_SETTINGS that sets these variables again.
#   flavours      threshold flavours that the stages load and may use, flops first
#   pins_from     a DEF whose signal pin shapes the pins stage copies (LEVEL_PINS_FROM by
#                 default); empty: place by zone
#   anchors       {instance-pattern x y} triples that global placement starts from, fixed
set flavours {L R}
set pins_from ""
if {[info exists ::env(LEVEL_PINS_FROM)]} {
  set pins_from $::env(LEVEL_PINS_FROM)
}
set anchors {}
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}

proc kit_lefs {} {
  global platform flavours
  set files [list $platform/lef/tech.lef]
  foreach flavour $flavours {
    lappend files $platform/lef/cells_$flavour.lef
  }
  concat $files [lsort [glob $platform/mem/*.lef]]
}

proc kit_libs {corner} {
  global platform flavours
  set files {}
  foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend files $platform/lib/$corner/${group}_${vt}_$corner.lib
    }
  }
  concat $files [lsort [glob $platform/mem/*.lib]]
}

# Liberty at the slow corner, which is the corner of every stage up to the clock tree
proc read_slow_libs {} {
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
}

# Liberty from the clock tree on: setup at SS, hold at SS and FF. The memories have a
# typical view only, which both corners read.
proc read_corner_libs {} {
  define_corners slow fast
  foreach lib [kit_libs SS] {
    read_liberty -corner slow $lib
  }
  foreach lib [kit_libs FF] {
    read_liberty -corner fast $lib
  }
}

# Cells that no stage may add
proc set_layout_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
  set_dont_use {DFFHQN*_ASAP7_75t_R SDFH*_ASAP7_75t_R}
  # Flops and the clock tree stay in the first flavour; SLVT, where loaded, serves logic only.
  global flavours
  if {"SL" in $flavours} {
    set_dont_use {DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL}
  }
}

# Parasitic estimates
proc set_layout_rc {} {
  global platform
  source $platform/rules/setRC.tcl
  # The clock tree is routed on M5 and above, which has a third of the default clock wire's resistance.
  set_wire_rc -clock -layer M5
}

# Functional constraints; the clock tree's own stage sets ::clock_tree_built first
proc read_func_sdc {} {
  global constraints
  read_sdc $constraints/func.sdc
}

# Stage databases
proc load_stage {name {read_libs read_slow_libs}} {
  global results
  read_db $results/$name.odb
  $read_libs
  set_layout_rc
  read_func_sdc
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Tool-specific settings live in tools/; a stage without a hook runs on plain commands
proc hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Objects by query
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# One macro instance by its wrapper's instance name, wherever the hierarchy puts it
proc macro_named {master name} {
  set found {}
  foreach inst [macros_of $master] {
    if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_named: [llength $found] instances of $master named $name"
  }
  return [lindex $found 0]
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# scan_en tree
# Functional mode holds scan_en at 0, so timing repair would take the tree's buffers for
# spare and remove them. Shift mode times the tree, so it is locked against that repair.
# Electrical repair builds it of inverter pairs as well as buffers.
proc scan_enable_tree {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set cells {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
        lappend nets [output_net $inst]
      }
    }
  }
  list [get_cells $cells] [get_nets [lmap net $nets { $net getName }]]
}
