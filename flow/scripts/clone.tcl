# Chebba-PID register cloning

# The requirements allow 24 loads after routing. Cloning aims at 22, so that
# one more antenna diode than the budget below foresees leaves the rule met.
set clone_limit 22
set clone_file $flow_dir/reports/3_clones.csv

# Return true for a cell that passes its input on unchanged or inverted.
proc is_repeater {master_name} {
  return [regexp {^sg13g2_(buf|dlygate|inv)_?} $master_name]
}

# Collect the loads that a net reaches through buffers and inverters, each
# with its polarity, the ports among them, and the repeaters that lie on
# the way.
proc trace_loads {net polarity loads_name repeaters_name ports_name} {
  upvar 1 $loads_name loads $repeaters_name repeaters $ports_name ports
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend ports [list $bterm $polarity $x $y]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_repeater $master_name]} {
      lappend repeaters $inst
      set inverted [string match sg13g2_inv_* $master_name]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          trace_loads [$output getNet] [expr {$polarity ^ $inverted}] loads repeaters ports
        }
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $polarity $x $y]
    }
  }
}

# Return the flip-flops that the rule covers. Clock gates and the reset
# synchronizer are left out.
proc rule_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match *gcp* [$master getName]]} {
      continue
    }
    if {[string match u_reset_sync.* [$inst getName]] || [is_spare $inst]} {
      continue
    }
    lappend registers $inst
  }
  return $registers
}

# Return the register's data output, or NULL if it drives nothing.
proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Split loads into a number of groups by location, halving along the wider
# spread each time.
proc split_loads {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 2 : 3}]
  set sorted [lsort -integer -index $axis $loads]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $loads] * double($first) / $count)}]
  return [concat [split_loads [lrange $sorted 0 $cut-1] $first] \
    [split_loads [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Return the half perimeter in um of the box around a set of loads.
proc load_span {loads} {
  if {[llength $loads] < 2} {
    return 0.0
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Return the loads to hold back for antenna diodes on a register's tree,
# from the span of its loads (see the load budget below).
proc diode_room {span} {
  if {$span > 1000.0} {
    return 14
  }
  if {$span > 400.0} {
    return 5
  }
  return 2
}

# Return the net at the top of a buffer tree, and every net of the tree
# with the polarity of that top.
proc buffer_tree {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $tree
}

# Return the net of a buffer tree whose driver is nearest to a point.
proc nearest_tree_net {net x y} {
  set best $net
  set nearest 1e18
  foreach candidate [buffer_tree $net] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest} {
      set best $candidate
      set nearest $distance
    }
  }
  return $best
}

# Return the worst setup slack through a pin, or a large number.
proc pin_slack {inst pin_name} {
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# Count the signal inputs that no net drives, leaving out the scan pins,
# which stay open until the chains are stitched.
proc floating_inputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {SCD SCE}} {
        continue
      }
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# Count every register's loads and stop if any has more than the limit.
proc check_register_loads {limit} {
  set worst 0
  set over {}
  foreach inst [rule_registers] {
    set output [register_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    set repeaters {}
    set ports {}
    trace_loads [$output getNet] 0 loads repeaters ports
    set count [expr {[llength $loads] + [llength $ports]}]
    set worst [expr {max($worst, $count)}]
    if {$count > $limit} {
      lappend over "[$inst getName] $count"
    }
  }
  if {[llength $over]} {
    error "[llength $over] registers drive more than $limit loads:\n[join [lrange $over 0 19] \n]"
  }
  puts "Register loads: at most $worst, limit $limit"
}

# load budget
# Hold back one load for the scan input that stitching adds and room for the
# antenna diodes that routing adds, because the fanout check counts both.
# The room by span follows the most diodes seen on earlier routed builds.
set scan_load 1
foreach inst [rule_registers] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set scan_load 0
    puts "Register cloning: the scan chains are already stitched, so the clones will be on no chain"
    break
  }
}
set diode_room 5
set group_limit [expr {$clone_limit - $scan_load - $diode_room}]

# clone rounds
# The inputs of a clone load the registers that drive them, so a register
# can go over the limit once its successors have been cloned. Cloning
# repeats until no register is over.
set block [ord::get_db_block]
set floating [floating_inputs]
set channel [open $clone_file w]
puts $channel "# Generated by flow/scripts/clone.tcl from the placed database, one row for each clone"
puts $channel "original,clone,loads,original_loads,reason,path,slack_ns"
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
set clone_count 0
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set candidates {}
  foreach inst [rule_registers] {
    set output [register_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    set repeaters {}
    set ports {}
    trace_loads [$output getNet] 0 loads repeaters ports
    set count [expr {[llength $loads] + [llength $ports]}]
    set slack [pin_slack $inst [[$output getMTerm] getName]]
    set room [diode_room [load_span [concat $loads $ports]]]
    if {$count + $scan_load + $room <= $clone_limit && ($slack >= 0 || $count <= $clone_limit / 2)} {
      continue
    }
    lappend candidates [list $inst $output $loads $repeaters $ports $slack]
  }
  if {![llength $candidates]} {
    break
  }
  puts "Register cloning, round $round: [llength $candidates] registers over [expr {$clone_limit - $scan_load}] loads with their diode room, or on failing paths"

  foreach candidate $candidates {
    lassign $candidate inst output loads repeaters ports slack

    # Trace the loads again, because the clones made before this one may
    # have joined its buffer tree.
    set loads {}
    set repeaters {}
    set ports {}
    trace_loads [$output getNet] 0 loads repeaters ports
    set name [$inst getName]
    set master [$inst getMaster]
    set count [llength $loads]

    # Record the path that calls for the clones.
    set path_end [lindex [find_timing_paths -from [get_pins "$name/[[$output getMTerm] getName]"] -path_delay max] 0]
    set path "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    set path_slack [format %.3f [get_property $path_end slack]]
    set room [diode_room [load_span [concat $loads $ports]]]
    set reason [expr {$count + $scan_load + $room > $clone_limit ? "fanout" : "slack"}]
    set limit [expr {$reason eq "fanout" ? $group_limit : $group_limit / 2}]

    # Split the loads, into more groups while a group with the diode room
    # of its own span is over the limit. The original keeps the group with
    # its scan successor, or else the group nearest to it.
    set group_count [expr {($count + $limit - 1) / $limit}]
    while {1} {
      set groups [split_loads $loads $group_count]
      set fits 1
      foreach group $groups {
        set size [llength $group]
        if {$size > 1 && $size > $clone_limit - $scan_load - [diode_room [load_span $group]]} {
          set fits 0
        }
      }
      if {$fits || $group_count >= $count} {
        break
      }
      incr group_count
    }
    lassign [$inst getLocation] origin_x origin_y
    set kept -1
    set nearest 1e18
    set index 0
    foreach group $groups {
      foreach load $group {
        if {[[[lindex $load 0] getMTerm] getName] eq "SCD"} {
          set kept $index
          set nearest -1
        }
      }
      lassign [centroid $group] x y
      set distance [expr {hypot($x - $origin_x, $y - $origin_y)}]
      if {$distance < $nearest} {
        set kept $index
        set nearest $distance
      }
      incr index
    }

    # Place each clone on the line from the original to its loads, at the
    # share of the distance that the slack ahead of the register allows.
    # Read registers at the macro pins thereby stay beside the pins.
    set input_slack [expr {max(0.05, [pin_slack $inst D])}]
    set output_slack [expr {max(0.05, $slack)}]
    set share [expr {min(0.9, max(0.1, $input_slack / ($input_slack + $output_slack)))}]

    # Free the loads and ports from the old buffer tree.
    set old_net [$output getNet]
    foreach load [concat $loads $ports] {
      [lindex $load 0] disconnect
    }
    set old_nets {}
    foreach repeater $repeaters {
      foreach iterm [$repeater getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $old_net && [$net getSigType] eq "SIGNAL" && $net ni $old_nets} {
          lappend old_nets $net
        }
      }
      odb::dbInst_destroy $repeater
    }
    # Destroy the nets in the order found, because the database gives their
    # ids to the next nets created. Sorted by handle, which holds a memory
    # address, the order and so the ids of later nets changed between runs.
    foreach net $old_nets {
      odb::dbNet_destroy $net
    }

    # Drive each group from its own register.
    set shift_net $old_net
    set index 0
    foreach group $groups {
      if {$index == $kept} {
        set driver $inst
        set net $old_net
      } else {
        set driver [odb::dbInst_create $block $master [free_name Inst ${name}_clone 1]]
        lassign [centroid $group] x y
        set x [expr {round($origin_x + $share * ($x - $origin_x))}]
        set y [expr {round($origin_y + $share * ($y - $origin_y))}]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED

        # Take each input from the nearest net of its buffer tree, so that
        # the reset tree keeps short leaf nets. A tied input gets a tie cell
        # of its own, within the fanout limit. The scan pins of an
        # unstitched original are open and stay open. On a stitched database
        # each clone shifts from the one before it and the first from the
        # original, so that every clone can still be loaded by shifting.
        set net [odb::dbNet_create $block [free_name Net [$old_net getName]_clone 1]]
        foreach iterm [$inst getITerms] {
          set pin_net [$iterm getNet]
          set kind [[$iterm getMTerm] getSigType]
          if {[$iterm isOutputSignal] || $pin_net eq "NULL" || $kind in {POWER GROUND}} {
            continue
          }
          set pin [$driver findITerm [[$iterm getMTerm] getName]]
          set source [$pin_net getFirstOutput]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            $pin connect $shift_net
            set shift_net $net
          } elseif {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            set tie_master [[$source getInst] getMaster]
            set tie [odb::dbInst_create $block $tie_master [$driver getName]_[[$iterm getMTerm] getName]_tie]
            set tie_net [odb::dbNet_create $block [$tie getName]_net]
            [$tie findITerm [[$source getMTerm] getName]] connect $tie_net
            $pin connect $tie_net
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
          } else {
            $pin connect [nearest_tree_net $pin_net $x $y]
          }
        }
        [$driver findITerm [[$output getMTerm] getName]] connect $net
        puts $channel [join [list $name [$driver getName] [llength $group] $count $reason $path $path_slack] ,]
        incr clone_count
      }

      # The original keeps the ports. Loads of the other polarity share one
      # inverter at their centroid.
      if {$index == $kept} {
        lappend group {*}$ports
      }
      set inverted {}
      foreach load $group {
        if {[lindex $load 1]} {
          lappend inverted $load
        }
      }
      set inverted_net NULL
      if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block $inverter_master [free_name Inst [$driver getName]_inverter ""]]
        set inverted_net [odb::dbNet_create $block [free_name Net [$net getName]_inverted ""]]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted_net
        $inverter setLocation {*}[centroid $inverted]
        $inverter setPlacementStatus PLACED
      }
      foreach load $group {
        [lindex $load 0] connect [expr {[lindex $load 1] ? $inverted_net : $net}]
      }
      incr index
    }
  }
}
close $channel
puts "Register cloning: $clone_count clones in [expr {$round - 1}] rounds, groups of at most $group_limit loads, written to $clone_file"

# Rebuffer the split nets and legalize
global_connect
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
check_placement
check_register_loads [expr {$clone_limit - $scan_load}]
if {[floating_inputs] != $floating} {
  error "cloning left [expr {[floating_inputs] - $floating}] inputs floating"
}
