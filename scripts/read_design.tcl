# Reads a layout database, a DEF or a netlist with the kit in PLATFORM_DIR
proc read_design {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  if {[string match *.odb $path]} {
    read_db $path
    return
  }
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/tech.lef
  foreach lef [lsort [glob $platform/lef/cells_*.lef $platform/mem/*.lef]] {
    read_lef $lef
  }
  if {[string match *.def $path]} {
    read_def $path
  } elseif {[regexp {\.s?v$} $path]} {
    read_verilog $path
    link_design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "lovell_toe"}]
  } else {
    error "$path is no .odb, .def or .v file"
  }
}
