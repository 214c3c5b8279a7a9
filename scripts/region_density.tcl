# Chebba-PID region density

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

set odb_file [setting CHEBBA_ODB $root/build/flow/3_place.odb]
set report_file [setting CHEBBA_DENSITY_REPORT ""]
set buffer_macro RM_IHPSG13_1P_256x64_c2_bm_bist

proc cannot_run {reason} {
  puts "region density: FAIL: $reason"
  exit 1
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {![file exists $odb_file]} {
  cannot_run "$odb_file does not exist"
}
puts "reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [box_list [$block getCoreArea]]

# Find the macro column, north to south
set column [list]
set obstacles [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend obstacles [box_list [$inst getBBox]]
  if {[[$inst getMaster] getName] eq $buffer_macro} {
    lappend column [box_list [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend obstacles [box_list [$blockage getBBox]]
  }
}

# Derive the regions from the column
set regions [plan_regions $column $core]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    cannot_run "$name has no extent ([join [lmap value $box {expr {$value / double($dbu)}}] {, }] um); the macro column is not as planned"
  }
}

# Add up row and cell area per region
# The spare cells take row area, so they stay in the density and are also
# counted apart.
set rows [lmap row [$block getRows] {box_list [$row getBBox]}]
set cells [list]
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
  set spare [is_spare $inst]
  lappend cells [concat [box_list [$inst getBBox]] $spare]
  if {$spare} {
    incr spare_count
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set lines [list]
lappend lines "Chebba-PID standard-cell density by region"
lappend lines "database $odb_file"
lappend lines ""
lappend lines [format "%-20s %-27s %12s %12s %7s %6s %8s" region "x, y (um)" "rows (um2)" "cells (um2)" cells spares density]
set failed 0
foreach {name box} $regions {
  set free 0.0
  foreach row $rows {
    set area [overlap $row $box]
    if {$area == 0} continue
    set free [expr {$free + $area}]
    set clipped [lmap a $row b $box operator {max max min min} {expr "${operator}($a, $b)"}]
    foreach obstacle $obstacles {
      set free [expr {$free - [overlap $obstacle $clipped]}]
    }
  }
  set used 0.0
  set count 0
  set spares 0
  foreach cell $cells {
    set area [overlap [lrange $cell 0 3] $box]
    if {$area > 0} {
      set used [expr {$used + $area}]
      lassign $cell x0 y0 x1 y1 spare
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      if {$cx >= [lindex $box 0] && $cx < [lindex $box 2] && $cy >= [lindex $box 1] && $cy < [lindex $box 3]} {
        incr count
        incr spares $spare
      }
    }
  }
  set scale [expr {double($dbu) * $dbu}]
  set extent [format "%.0f-%.0f, %.0f-%.0f" \
    [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 2] / double($dbu)}] \
    [expr {[lindex $box 1] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}]]
  if {$free <= 0} {
    lappend lines [format "%-20s %-27s %12s %12.0f %7d %6d %8s" $name $extent "no rows" [expr {$used / $scale}] \
      $count $spares FAIL]
    set failed 1
  } else {
    lappend lines [format "%-20s %-27s %12.0f %12.0f %7d %6d %7.1f%%" $name $extent \
      [expr {$free / $scale}] [expr {$used / $scale}] $count $spares [expr {100.0 * $used / $free}]]
  }
}
lappend lines ""
lappend lines [format "spare cells: %d (by name spare_*), %.0f um2, kept in the cells and the density because they take row area" \
  $spare_count $spare_area]
if {$failed} {
  lappend lines "FAIL: a region has no free rows"
} else {
  lappend lines "PASS: every region found with rows"
}

write_report $lines $report_file
exit $failed
