# Chebba-PID spare cell report

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

# latest database of the flow
set odb_file [setting CHEBBA_ODB [latest_odb $root $root/build/flow/3_place.odb]]
set report_file [setting CHEBBA_SPARE_REPORT ""]
set table_file [setting CHEBBA_SPARE_TABLE ""]

# group contents by role
set roles {
  flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 buf sg13g2_buf_2 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  tie0 sg13g2_tielo tie1 sg13g2_tielo tie2 sg13g2_tielo tie3 sg13g2_tielo
}
set tie_output L_LO
set scan_pins {SCD SCE}

# limits
# The cell limit applies to the final database, spares and the tie cells
# that serve them alone left out.
set cell_limit 36500
set tie_pin_limit 8
set leaf_load_limit 8
set tree_fanout 32

proc cannot_run {reason} {
  puts "spare report: cannot run: $reason"
  exit 2
}

proc short_name {name} {
  return [string map {\\ ""} $name]
}

proc um {dbu} {
  return [expr {$dbu / double($::dbu)}]
}

# Return the centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Read the design
set block [read_design_views $odb_file]
set dbu [$block getDbUnitsPerMicron]

# Sort the spare cells into groups by name
puts "finding the spare cells"
set groups [dict create]
set strays [list]
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^spare_g(\d\d)_(\w+)$} $name -> number role]} {
    lappend strays "$name does not name a group and a role"
  } elseif {![dict exists $roles $role]} {
    lappend strays "$name has no known role"
  } elseif {[dict get $roles $role] ne $master_name} {
    lappend strays "$name is a $master_name, not a [dict get $roles $role]"
  } elseif {![$inst isPlaced]} {
    lappend strays "$name is not placed"
  } else {
    dict set groups [scan $number %d] $role $inst
  }
}
if {[llength $strays] > 0} {
  foreach line [lrange $strays 0 9] {
    puts "  $line"
  }
  cannot_run "[llength $strays] spare cells do not fit a group of the plan"
}
if {[dict size $groups] == 0} {
  cannot_run "$odb_file holds no spare cell (spare_*)"
}
set last_group [tcl::mathfunc::max {*}[dict keys $groups]]

# Stop when the macro column cannot be found, since the regions are derived
# from it.
set column [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Derive the regions from the column
set core [$block getCoreArea]
set regions [plan_regions $column [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return other
}

# Find the centre and the region of every group
set failures [list]
set centres [list]
set group_rows [list]
set width_range [list]
set height_range [list]
for {set number 0} {$number <= $last_group} {incr number} {
  set group [format spare_g%02d $number]
  if {![dict exists $groups $number]} {
    lappend failures "$group has no cells"
    continue
  }
  set cells [dict get $groups $number]
  set missing [lmap role [dict keys $roles] {expr {[dict exists $cells $role] ? [continue] : $role}}]
  if {[llength $missing] > 0} {
    lappend failures "$group has no [join $missing {, }]"
  }
  set boxes [lmap inst [dict values $cells] {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  lappend centres [list $group $x $y]
  lappend group_rows [list $group [um $x] [um $y] [region_of $x $y]]
  lappend width_range [um [expr {$x1 - $x0}]]
  lappend height_range [um [expr {$y1 - $y0}]]
}

# Check the ties of the spare inputs
puts "checking the spare inputs"
set inputs 0
set untied [list]
set foreign [list]
set open_outputs 0
set used_outputs [list]
set tie_nets [dict create]
set scan_nets [dict create]
dict for {number cells} $groups {
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          incr open_outputs
        } elseif {![string match tie* $role]} {
          lappend used_outputs "[$inst getName]/$pin on [short_name [$net getName]]"
        } else {
          dict set tie_nets [$net getId] $net
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      incr inputs
      if {$net eq "NULL"} {
        lappend untied "[$inst getName]/$pin"
        continue
      }
      set driver [$net getFirstOutput]
      set tie [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$tie eq "NULL" || ![string match [format spare_g%02d_tie* $number] [$tie getName]]
          || [[$driver getMTerm] getName] ne $tie_output} {
        lappend foreign "[$inst getName]/$pin on [short_name [$net getName]]"
      }
      if {$role eq "flop" && $pin in $scan_pins} {
        dict lappend scan_nets [$net getId] [$inst getName]
      }
    }
  }
}
set crowded [list]
set misnamed [list]
dict for {id net} $tie_nets {
  set driver [$net getFirstOutput]
  set expected [[$driver getInst] getName]_net
  if {[$net getName] ne $expected} {
    lappend misnamed "[short_name [$net getName]] (expected $expected)"
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$pins > $tie_pin_limit} {
    lappend crowded "[short_name [$net getName]] drives $pins pins"
  }
}
set shared [list]
dict for {id flops} $scan_nets {
  set flops [lsort -unique $flops]
  if {[llength $flops] > 1} {
    lappend shared "[short_name [[odb::dbNet_getNet $block $id] getName]] serves [join $flops {, }]"
  }
}
foreach line $untied {
  lappend failures "$line is not tied"
}
foreach line $foreign {
  lappend failures "$line is not tied to a tie cell of its group"
}
foreach line $crowded {
  lappend failures "the tie net $line, over $tie_pin_limit"
}
foreach line $shared {
  lappend failures "the scan pins of two spare flip-flops share a tie net: $line"
}

# Count the standard cells
# A tie cell outside the groups counts with the spares when spare inputs are
# its only loads.
puts "counting the cells"
set kinds [dict create]
set spare_count 0
set spare_area 0.0
set fill_count 0
set fill_area 0.0
set other_count 0
set other_area 0.0
set spare_ties 0
set others [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_spare $inst]} {
    set name [$master getName]
    if {![dict exists $kinds $name]} {
      dict set kinds $name {0 0.0}
    }
    lassign [dict get $kinds $name] count sum
    dict set kinds $name [list [incr count] [expr {$sum + $area}]]
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master isFiller]} {
    incr fill_count
    set fill_area [expr {$fill_area + $area}]
  } else {
    if {[regexp {^sg13g2_tie(lo|hi)} [$master getName]]} {
      set loads [list]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach iterm [[$output getNet] getITerms] {
            if {$iterm ne $output} {
              lappend loads [is_spare [$iterm getInst]]
            }
          }
        }
      }
      if {[llength $loads] > 0 && 0 ni $loads} {
        incr spare_ties
        continue
      }
    }
    incr other_count
    set other_area [expr {$other_area + $area}]
    lappend others $inst
  }
}

# Measure the distance from every other cell to the nearest group
puts "measuring the distance to the nearest group"
set largest -1.0
set total 0.0
set measured 0
foreach inst $others {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest 1e18
  foreach entry $centres {
    lassign $entry group group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  set total [expr {$total + $nearest}]
  incr measured
  if {$nearest > $largest} {
    set largest $nearest
    set farthest [list [short_name [$inst getName]] [um $x] [um $y] [region_of $x $y] $nearest_group]
  }
}

# Find the clock network from the clock port through buffers, inverters and
# clock gates, as the clock report does
puts "finding the clock tree"
set leaves [list]
set tree_built 0
set tree [clock_tree $block]
if {$tree ne ""} {
  lassign $tree repeaters gates nets
  set widest 0
  foreach entry $nets {
    lassign $entry net driver_kind sinks loads
    set widest [expr {max($widest, $sinks)}]
    if {$driver_kind ne "port" && $sinks > 0 && $loads < $leaf_load_limit} {
      lappend leaves [list $net $loads]
    }
  }
  set tree_built [expr {$repeaters > 0 && $widest <= $tree_fanout}]
}

# Find the nearest small clock leaf net to every spare flip-flop
set flop_rows [list]
if {$tree_built} {
  set leaf_points [list]
  foreach leaf $leaves {
    lassign $leaf net loads
    foreach iterm [$net getITerms] {
      lappend leaf_points [concat [centre [$iterm getInst]] [list $net $loads]]
    }
  }
  dict for {number cells} $groups {
    if {![dict exists $cells flop]} {
      continue
    }
    set flop [dict get $cells flop]
    lassign [centre $flop] x y
    set nearest 1e18
    set nearest_leaf ""
    foreach point $leaf_points {
      lassign $point leaf_x leaf_y net loads
      set distance [expr {hypot($x - $leaf_x, $y - $leaf_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_leaf [list [short_name [$net getName]] $loads]
      }
    }
    lappend flop_rows [list [$flop getName] {*}$nearest_leaf [um $nearest]]
  }
}

# Build the report
set lines [list]
lappend lines "Chebba-PID spare cells"
lappend lines "database $odb_file"
lappend lines ""
lappend lines [format "%-20s %6s %10s" master cells "area (um2)"]
foreach name [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $name] count area
  lappend lines [format "%-20s %6d %10.1f" $name $count $area]
}
lappend lines [format "%-20s %6d %10.1f" all $spare_count $spare_area]
lappend lines ""
set by_region [dict create]
foreach row $group_rows {
  dict incr by_region [lindex $row 3]
}
lappend lines [format "groups: %d, %.2f to %.2f um wide and %.2f to %.2f um high" [llength $group_rows] \
  [tcl::mathfunc::min {*}$width_range] [tcl::mathfunc::max {*}$width_range] \
  [tcl::mathfunc::min {*}$height_range] [tcl::mathfunc::max {*}$height_range]]
foreach region [concat [dict keys $regions] other] {
  if {[dict exists $by_region $region]} {
    lappend lines [format "  %-20s %3d groups" $region [dict get $by_region $region]]
  }
}
lappend lines ""
lappend lines [format "spare cells: %d (by name spare_*), %.1f um2" $spare_count $spare_area]
lappend lines "tie cells outside the groups that serve spares alone: $spare_ties"
lappend lines [format "standard cells without spares or fill: %d, %.0f um2 (at most %d in the final database)" \
  $other_count $other_area $cell_limit]
set with_spares [expr {$other_count + $spare_count + $spare_ties}]
lappend lines "standard cells with spares, without fill: $with_spares"
lappend lines [format "standard cells with spares and fill: %d (fill %d, %.0f um2)" \
  [expr {$with_spares + $fill_count}] $fill_count $fill_area]
if {$other_count > $cell_limit} {
  lappend failures "$other_count standard cells without spares or fill, over $cell_limit"
}
lappend lines ""
lappend lines "spare inputs: $inputs, [llength $untied] not tied, [llength $foreign] not tied within their group"
lappend lines "spare tie nets: [dict size $tie_nets], [llength $crowded] over $tie_pin_limit pins"
lappend lines "spare outputs: $open_outputs open, [llength $used_outputs] on a net"
foreach line [lrange $used_outputs 0 9] {
  lappend lines "  $line"
}
foreach line [lrange $misnamed 0 9] {
  lappend lines "  tie net $line"
}
lappend lines ""
if {$measured > 0} {
  lappend lines [format "distance from a cell centre to the nearest group centre, over %d cells:" $measured]
  lappend lines [format "  largest %.1f um, %s at (%.1f, %.1f) um in the %s, nearest %s" [um $largest] {*}$farthest]
  lappend lines [format "  mean    %.1f um" [um [expr {$total / $measured}]]]
} else {
  lappend lines "distance to the nearest group: no placed cell to measure"
}
lappend lines ""
if {!$tree_built} {
  lappend lines "nearest clock leaf net under $leaf_load_limit loads: no clock tree yet"
} elseif {[llength $leaves] == 0} {
  lappend lines "nearest clock leaf net under $leaf_load_limit loads: the tree has no such net"
} else {
  lappend lines "nearest clock leaf net under $leaf_load_limit loads ([llength $leaves] such nets), centre to centre:"
  lappend lines [format "%-16s %13s %5s  %s" "spare flip-flop" "distance (um)" loads "leaf net"]
  foreach row [lsort -index 0 $flop_rows] {
    lassign $row flop net loads distance
    lappend lines [format "%-16s %13.1f %5d  %s" $flop $distance $loads $net]
  }
}
lappend lines ""
foreach line [lrange $failures 0 19] {
  lappend lines "  $line"
}
if {[llength $failures] > 20} {
  lappend lines "  and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] > 0} {
  lappend lines "FAIL: [llength $failures] [expr {[llength $failures] == 1 ? "fault" : "faults"}] in the spare groups"
} else {
  lappend lines "PASS: every group complete and every spare input tied within its group"
}
write_report $lines $report_file

# Write the group table
if {$table_file ne ""} {
  file mkdir [file dirname $table_file]
  set stream [open $table_file w]
  puts $stream "group,centre_x_um,centre_y_um,region"
  foreach row $group_rows {
    puts $stream [format "%s,%.3f,%.3f,%s" {*}$row]
  }
  close $stream
  puts "group table written to $table_file"
}
exit [expr {[llength $failures] > 0}]
