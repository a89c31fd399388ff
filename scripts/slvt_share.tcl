# SLVT cells as a share of the standard cells in SLVT_INPUT (.odb, .def or .v)
set key slvt_share
set limit 32.0

if {[catch {
  source [file dirname [info script]]/read_design.tcl
  read_design $::env(SLVT_INPUT)

  # Fill, decap, taps and endcaps carry no logic and are left out, as are the macros.
  set count [dict create L 0 R 0 SL 0]
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} continue
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      incr physical
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      error "no threshold flavour in the name of [$master getName] ([$inst getName])"
    }
    dict incr count $flavour
  }
  set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
  if {$cells == 0} {
    error "no standard cells"
  }
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  puts [format "slvt_share: %d standard cells (SLVT %d, LVT %d, RVT %d), %d fill, decap and tap cells left out" \
    $cells [dict get $count SL] [dict get $count L] [dict get $count R] $physical]
} message]} {
  puts "slvt_share: $message"
  puts "OWN $key none $limit FAIL"
  exit 2
}

if {$share <= $limit} {
  puts [format "OWN %s %.1f %.1f PASS" $key $share $limit]
} else {
  puts [format "OWN %s %.1f %.1f FAIL" $key $share $limit]
  exit 1
}
