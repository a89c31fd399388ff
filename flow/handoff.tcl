# Hand-off views of the final layout, one step a session
source $::env(FLOW_DIR)/setup.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set ::clock_tree_built 1

# A mode's constraints without the driving cells, for the timing views. The driving cell
# at the clock port would be counted into every arc of the view, and the parent times
# its own drivers.
proc sdc_without_drivers {mode} {
  global constraints handoff
  set source [open $constraints/$mode.sdc]
  set lines [split [read $source] \n]
  close $source
  set copy $handoff/work/${mode}_views.sdc
  file mkdir [file dirname $copy]
  set sink [open $copy w]
  puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $sink
  return $copy
}

# The SPEF comes before the constraints, whose port budgets count from the registers'
# mean clock arrival, and again after them, so that the ports' loads are timed with it.
proc read_timed {libraries sdc} {
  global results
  read_db $results/6_final.odb
  foreach lib $libraries {
    read_liberty $lib
  }
  read_spef $results/6_final.spef
  read_sdc $sdc
  read_spef $results/6_final.spef
}

switch $::env(HANDOFF_STEP) {
  abstract {
    read_db $results/6_final.odb
    write_abstract_lef $handoff/$design.lef
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    read_timed [kit_libs SS] $constraints/$mode.sdc
    write_sdc -map_hpins $handoff/${design}_$mode.sdc
  }

  liberty {
    set corner $::env(HANDOFF_CORNER)
    read_timed [kit_libs $corner] [sdc_without_drivers func]
    write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
  }
}
