# Chebba-PID tie sharing

# Every IHP flip-flop has a reset pin, so each register without a functional
# reset ties RESET_B high, and the floorplan and register cloning give each
# tied pin a tie cell of its own. Once the loads are placed, they are
# gathered in groups of up to eight neighbours within the library's fanout
# limit, each group on one tie cell at its centre. Ties that drive a port
# are left alone, since scan stitching replaces them. A group takes the nearest
# free loads of its first load, so that few groups are left part full.
# Loads are placed by their pins rather than their cells, because an SRAM's
# pins lie up to 785 um from its origin: grouped by the origin, eight tied
# test inputs of one SRAM shared a tie cell 126 um below their pin row.
set tie_reach_um 60.0
set tie_group_size 8

foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  # collect the tie cells and their loads
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master || [is_spare $inst]} {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lappend ties $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set output [[$iterm getMTerm] getName]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lassign [$load getAvgXY] found x y
          if {!$found} {
            lassign [[$load getInst] getLocation] x y
          }
          lappend loads [list $y $x "[[$load getInst] getName]/[[$load getMTerm] getName]" $load]
        }
      }
    }
  }
  if {![llength $ties]} {
    continue
  }
  set before [llength $ties]

  # buckets of the reach
  set reach [expr {round($tie_reach_um * $dbu)}]
  set loads [lsort -index 2 $loads]
  set loads [lsort -integer -index 1 $loads]
  set loads [lsort -integer -index 0 $loads]
  set buckets [dict create]
  set index 0
  foreach load $loads {
    lassign $load y x
    dict lappend buckets "[expr {$x / $reach}] [expr {$y / $reach}]" $index
    incr index
  }

  # groups around the first free load
  set taken [dict create]
  set groups {}
  set index 0
  foreach load $loads {
    if {[dict exists $taken $index]} {
      incr index
      continue
    }
    lassign $load y x
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          if {$other == $index || [dict exists $taken $other]} {
            continue
          }
          lassign [lindex $loads $other] other_y other_x
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance <= $reach} {
            lappend near [list $distance $other]
          }
        }
      }
    }
    set group [list $index]
    dict set taken $index 1
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $near]] {
      if {[llength $group] == $tie_group_size} {
        break
      }
      lappend group [lindex $entry 1]
      dict set taken [lindex $entry 1] 1
    }
    lappend groups $group
    incr index
  }

  # new tie cells
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set net [$iterm getNet]
        foreach load [$net getITerms] {
          if {[$load getInst] ne $tie} {
            $load disconnect
          }
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
  }
  set master [[ord::get_db] findMaster $tie_master]
  set number 0
  foreach group $groups {
    set members [lmap member $group {lindex $loads $member}]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / double([llength $members]))}]
    set tie [odb::dbInst_create $block $master [free_name Inst shared_${tie_master}_ $number]]
    set number [expr {[string range [$tie getName] [string length shared_${tie_master}_] end] + 1}]
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm $output] connect $net
    foreach load $members {
      [lindex $load 3] connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
  }
  puts "Tie sharing: $tie_master [llength $loads] loads, $before cells before, [llength $groups] after"
}
