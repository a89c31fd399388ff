# Cell density by floorplan zone of a placed DEF (ZONE_DEF), zones from ZONE_FILE
set key zone_density

proc cannot {text} {
  global key
  puts "$key: $text"
  puts "OWN $key none - FAIL"
  exit 2
}

# Zone file
# One zone a line: zone NAME LIMIT_PCT|- X0 Y0 X1 Y1 [X0 Y0 X1 Y1 ...], in um of the die
if {![info exists ::env(ZONE_FILE)] || ![file isfile $::env(ZONE_FILE)]} {
  cannot "the zone file is not given or missing"
}
set zones {}
set number 0
set channel [open $::env(ZONE_FILE)]
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields word name limit
  set corners [lrange $fields 3 end]
  if {$word ne "zone" || ![regexp {^[A-Za-z][A-Za-z0-9_]*$} $name] || [llength $corners] == 0
      || [llength $corners] % 4} {
    cannot "line $number does not read as 'zone NAME LIMIT X0 Y0 X1 Y1 ...': $line"
  }
  if {$limit ne "-" && (![string is double -strict $limit] || $limit <= 0 || $limit > 100)} {
    cannot "line $number: the limit of $name is neither a percentage nor '-'"
  }
  if {[dict exists $zones $name]} {
    cannot "line $number: the zone $name is given twice"
  }
  set rectangles {}
  foreach {x0 y0 x1 y1} $corners {
    foreach value [list $x0 $y0 $x1 $y1] {
      if {![string is double -strict $value]} {
        cannot "line $number: '$value' in zone $name is no coordinate"
      }
    }
    if {$x0 >= $x1 || $y0 >= $y1} {
      cannot "line $number: the rectangle ($x0 $y0 $x1 $y1) of zone $name is empty or reversed"
    }
    foreach other $rectangles {
      lassign $other a0 b0 a1 b1
      if {min($x1, $a1) > max($x0, $a0) && min($y1, $b1) > max($y0, $b0)} {
        cannot "line $number: two rectangles of zone $name overlap"
      }
    }
    lappend rectangles [list $x0 $y0 $x1 $y1]
  }
  dict set zones $name [list $limit $rectangles]
}
close $channel
if {![dict size $zones]} {
  cannot "$::env(ZONE_FILE) holds no zone"
}

if {[catch {
  source [file dirname [info script]]/read_design.tcl
  read_design $::env(ZONE_DEF)
} message]} {
  cannot $message
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows [$block getRows]
if {![llength $rows]} {
  cannot "$::env(ZONE_DEF) has no rows"
}

# Hard placement blockages, since partial ones only lower the placer's target
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free row area inside a box in dbu, in um2. A blockage takes the sites of every row
# that it overlaps, across the row's height.
proc free_area {x0 y0 x1 y1} {
  global rows blockages units
  set area 0.0
  foreach row $rows {
    set box [$row getBBox]
    set left [expr {max($x0, [$box xMin])}]
    set right [expr {min($x1, [$box xMax])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$right <= $left || $height <= 0} continue
    set taken {}
    foreach blockage $blockages {
      lassign $blockage b_x0 b_y0 b_x1 b_y1
      if {$b_y1 <= [$box yMin] || $b_y0 >= [$box yMax]} continue
      set from [expr {max($left, $b_x0)}]
      set to [expr {min($right, $b_x1)}]
      if {$to > $from} {
        lappend taken [list $from $to]
      }
    }
    set length [expr {$right - $left}]
    set end $left
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      set from [expr {max($from, $end)}]
      if {$to > $from} {
        set length [expr {$length - ($to - $from)}]
        set end $to
      }
    }
    set area [expr {$area + double($length) * $height / $units / $units}]
  }
  return $area
}

# Zones in dbu
set boxes {}
dict for {name zone} $zones {
  set converted {}
  foreach rectangle [lindex $zone 1] {
    lappend converted [lmap value $rectangle { expr {round($value * $units)} }]
  }
  dict set boxes $name $converted
}

# Standard cells by centre
# Taps, fill and endcaps are left out, and every other cell must be placed.
set cells [dict map {name zone} $zones { expr {0.0} }]
set core_cells 0.0
set outside 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match ENDCAP* [$master getType]]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set core_cells [expr {$core_cells + $area}]
  set found 0
  dict for {name rectangles} $boxes {
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict set cells $name [expr {[dict get $cells $name] + $area}]
        set found 1
      }
    }
  }
  if {!$found} {
    set outside [expr {$outside + $area}]
  }
}
if {$unplaced} {
  cannot "$unplaced standard cells of $::env(ZONE_DEF) are not placed"
}

# Table
puts [format "%s: %-14s %10s %10s %7s %7s" $key zone "free um2" "cells um2" "util %" "limit %"]
set results {}
dict for {name zone} $zones {
  set limit [lindex $zone 0]
  set free 0.0
  foreach rectangle [dict get $boxes $name] {
    set free [expr {$free + [free_area {*}$rectangle]}]
  }
  set area [dict get $cells $name]
  if {$free <= 0} {
    puts [format "%s: %-14s %10s %10.1f %7s %7s" $key $name none $area none $limit]
    puts "$key: the zone $name holds no free row"
    lappend results "OWN ${key}_$name none $limit FAIL"
    continue
  }
  set utilization [expr {100.0 * $area / $free}]
  puts [format "%s: %-14s %10.1f %10.1f %7.1f %7s" $key $name $free $area $utilization $limit]
  if {$limit eq "-"} continue
  set figure [format %.1f $utilization]
  lappend results "OWN ${key}_$name $figure $limit [expr {$figure <= $limit ? "PASS" : "FAIL"}]"
}
set die [$block getDieArea]
set core_free [free_area [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts [format "%s: %-14s %10.1f %10.1f %7.1f %7s" $key core $core_free $core_cells \
  [expr {100.0 * $core_cells / $core_free}] -]
if {$outside > 0} {
  puts [format "%s: %.1f um2 of cells stand in no zone" $key $outside]
}

# Results
if {![llength $results]} {
  cannot "no zone of $::env(ZONE_FILE) has a limit, so nothing is judged"
}
foreach result $results {
  puts $result
}
if {[lsearch -glob $results "OWN * none *"] >= 0} {
  exit 2
}
if {[lsearch -glob $results "* FAIL"] >= 0} {
  exit 1
}
