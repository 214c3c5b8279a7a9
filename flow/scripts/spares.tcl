# Chebba-PID spare cells

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# group contents
# Each row of the group is listed west to east, from the lowest row up. The
# group is narrow enough for the west strip, beside the pass-through
# registers that line the west edge.
set spare_rows {
  {flop sg13g2_sdfrbpq_1}
  {mux sg13g2_mux2_1 xor sg13g2_xor2_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
   tie0 sg13g2_tielo tie1 sg13g2_tielo}
  {nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
   buf sg13g2_buf_2 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 tie2 sg13g2_tielo tie3 sg13g2_tielo}
}

# Tie the inputs in this order, seven to a tie cell, so that no tie net
# comes near the library's fanout limit of 8. The flip-flop's clock and
# reset are tied low with its data: it stays off the clock tree and in
# reset until a fix connects it.
set spare_inputs {
  flop D flop SCD flop SCE flop CLK flop RESET_B mux A0 mux A1
  mux S inv0 A inv1 A nand0 A nand0 B nand1 A nand1 B
  nor0 A nor0 B nor1 A nor1 B aoi A1 aoi A2 aoi B1
  oai A1 oai A2 oai B1 xor A xor B buf A
}
set spare_ties {tie0 tie1 tie2 tie3}
set spare_tie_fanout 7

# grid pitch in um, along and across the rows
# The points of every other row are offset by half a pitch. The west strip
# is a single column, so its points can stand further apart.
set spare_pitch {170 150}
set spare_strip_pitch {170 190}

# Return a staggered grid of points over a rectangle, in database units.
proc spare_grid {x0 y0 x1 y1 pitch} {
  global spare_dbu
  lassign $pitch pitch_x pitch_y
  set width [expr {($x1 - $x0) / double($spare_dbu)}]
  set height [expr {($y1 - $y0) / double($spare_dbu)}]
  set columns [expr {max(1, int(ceil($width / $pitch_x)))}]
  set rows [expr {max(1, int(ceil($height / $pitch_y)))}]
  set step_x [expr {($x1 - $x0) / double($columns)}]
  set step_y [expr {($y1 - $y0) / double($rows)}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {round($y0 + ($row + 0.5) * $step_y)}]
    if {$columns > 1 && $row % 2 == 1} {
      set xs [list [expr {$x0 + 0.25 * $step_x}]]
      for {set column 1} {$column < $columns} {incr column} {
        lappend xs [expr {$x0 + $column * $step_x}]
      }
      lappend xs [expr {$x1 - 0.25 * $step_x}]
    } else {
      set xs {}
      for {set column 0} {$column < $columns} {incr column} {
        lappend xs [expr {$x0 + ($column + 0.5) * $step_x}]
      }
    }
    foreach x $xs {
      lappend points [list [expr {round($x)}] $y]
    }
  }
  return $points
}

# regions
# The west strip lies between the core edge and the SRAM column, the
# channels between the column's stacked SRAMs, and the logic column east
# of it.
set column_macros {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend column_macros $inst
  }
}
if {[llength $column_macros] != 4} {
  error "expected four RM_IHPSG13_1P_256x64_c2_bm_bist, found [llength $column_macros]"
}
set column_x0 [tcl::mathfunc::min {*}[lmap inst $column_macros {[$inst getBBox] xMin}]]
set column_x1 [tcl::mathfunc::max {*}[lmap inst $column_macros {[$inst getBBox] xMax}]]
set core_x0 [$spare_core xMin]
set core_y0 [$spare_core yMin]
set core_x1 [$spare_core xMax]
set core_y1 [$spare_core yMax]
set spare_regions [list [list strip $core_x0 $core_y0 $column_x0 $core_y1 $spare_strip_pitch]]
# A channel leaves out the pin bands that are blocked along its SRAMs.
set stack [lsort -integer -index 1 [lmap inst $column_macros {list $inst [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set y0 [lindex $lower 2]
  set y1 [lindex $upper 1]
  if {$y1 <= $y0} {
    continue
  }
  foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMax] <= $column_x0 || [$box xMin] >= $column_x1} {
      continue
    }
    if {[$box yMin] == [lindex $lower 2]} {
      set y0 [expr {max($y0, [$box yMax])}]
    }
    if {[$box yMax] == [lindex $upper 1]} {
      set y1 [expr {min($y1, [$box yMin])}]
    }
  }
  lappend spare_regions [list channel $column_x0 $y0 $column_x1 $y1 $spare_pitch]
}
lappend spare_regions [list logic $column_x1 $core_y0 $core_x1 $core_y1 $spare_pitch]

# obstacles: macros, hard blockages and cells already fixed
set spare_obstacles {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || ([$inst getPlacementStatus] in {FIRM LOCKED FIXED})} {
    set box [$inst getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# rows by their lower edge
set spare_site_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_site_rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set spare_site_rows [lsort -integer -index 0 [lsort -integer -index 1 $spare_site_rows]]
set spare_rows_by_y [dict create]
foreach row $spare_site_rows {
  dict lappend spare_rows_by_y [lindex $row 0] $row
}
set site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]

# group widths
set group_width 0
foreach row $spare_rows {
  set width 0
  foreach {role master_name} $row {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# Return true where a box overlaps no obstacle.
proc spare_clear {x0 y0 x1 y1} {
  global spare_obstacles
  foreach box $spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Return the place of a group nearest to a point: its west edge and the
# rows that it takes, or an empty list.
proc spare_site {x y} {
  global spare_site_rows spare_rows_by_y spare_rows group_width site_width spare_obstacles
  set best {}
  set best_distance 1e18
  foreach lower $spare_site_rows {
    set rows [list $lower]
    set row_x0 [lindex $lower 1]
    set row_x1 [lindex $lower 2]
    while {[llength $rows] < [llength $spare_rows]} {
      set top [lindex [lindex $rows end] 3]
      set next {}
      if {[dict exists $spare_rows_by_y $top]} {
        foreach upper [dict get $spare_rows_by_y $top] {
          if {min($row_x1, [lindex $upper 2]) - max($row_x0, [lindex $upper 1]) >= $group_width} {
            set next $upper
            break
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend rows $next
      set row_x0 [expr {max($row_x0, [lindex $next 1])}]
      set row_x1 [expr {min($row_x1, [lindex $next 2])}]
    }
    if {[llength $rows] < [llength $spare_rows] || $row_x1 - $row_x0 < $group_width} {
      continue
    }
    set y0 [lindex $lower 0]
    set y1 [lindex [lindex $rows end] 3]

    # Try the point itself, then the edges of the obstacles in the way.
    set starts [list [expr {$x - $group_width / 2}]]
    foreach box $spare_obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $y0 < $by1} {
        lappend starts $bx1 [expr {$bx0 - $group_width}]
      }
    }
    foreach x0 $starts {
      if {$x0 < $row_x0 || $x0 > $row_x1 - $group_width} {
        set x0 [expr {max($row_x0, min($row_x1 - $group_width, $x0))}]
      }
      set x0 [expr {$row_x0 + int(ceil(($x0 - $row_x0) / double($site_width))) * $site_width}]
      if {$x0 + $group_width > $row_x1} {
        continue
      }
      set distance [expr {hypot($x0 + $group_width / 2.0 - $x, ($y0 + $y1) / 2.0 - $y)}]
      if {$distance < $best_distance && [spare_clear $x0 $y0 [expr {$x0 + $group_width}] $y1]} {
        set best_distance $distance
        set best [list $x0 $rows]
      }
    }
  }
  return $best
}

# groups
set spare_groups 0
set spare_cells 0
set spare_area 0
foreach region $spare_regions {
  lassign $region kind x0 y0 x1 y1 pitch
  set placed 0
  foreach point [spare_grid $x0 $y0 $x1 $y1 $pitch] {
    lassign $point x y
    set site [spare_site $x $y]
    if {$site eq ""} {
      error "no room for a spare group near ([expr {$x / double($spare_dbu)}], [expr {$y / double($spare_dbu)}]) um"
    }
    lassign $site group_x0 rows
    set group [format spare_g%02d $spare_groups]

    # place the cells row by row
    set cells [dict create]
    foreach contents $spare_rows row $rows {
      lassign $row row_y row_x0 row_x1 row_y1 orient
      set cell_x $group_x0
      foreach {role master_name} $contents {
        set master [[ord::get_db] findMaster $master_name]
        if {[$spare_block findInst ${group}_$role] ne "NULL"} {
          error "${group}_$role exists already"
        }
        set inst [odb::dbInst_create $spare_block $master ${group}_$role]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        dict set cells $role $inst
        incr cell_x [$master getWidth]
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      }
    }
    set top [lindex [lindex $rows end] 3]
    lappend spare_obstacles [list $group_x0 [lindex [lindex $rows 0] 0] [expr {$group_x0 + $group_width}] $top]

    # tie the inputs
    set tie_index 0
    set count 0
    set net NULL
    foreach {role pin} $spare_inputs {
      if {$count == 0} {
        set tie [dict get $cells [lindex $spare_ties $tie_index]]
        set net [odb::dbNet_create $spare_block [$tie getName]_net]
        [$tie findITerm L_LO] connect $net
        incr tie_index
      }
      [[dict get $cells $role] findITerm $pin] connect $net
      set count [expr {($count + 1) % $spare_tie_fanout}]
    }
    if {$tie_index != [llength $spare_ties]} {
      error "$group uses $tie_index of [llength $spare_ties] tie cells"
    }

    # Connect the supplies before the cells are marked do-not-touch, since
    # global_connect skips such cells.
    global_connect
    dict for {role inst} $cells {
      $inst setDoNotTouch 1
    }
    foreach tie $spare_ties {
      [[[dict get $cells $tie] findITerm L_LO] getNet] setDoNotTouch 1
    }
    incr spare_groups
    incr placed
  }
  puts [format "Spare cells: %-8s %3d groups" $kind $placed]
}
puts [format "Spare cells: %d groups, %d cells, %.1f um2" $spare_groups $spare_cells \
  [expr {$spare_area / double($spare_dbu * $spare_dbu)}]]
