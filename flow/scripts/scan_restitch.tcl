# Chebba-PID scan chain restitching

set restitch_block [ord::get_db_block]
set restitch_dbu [$restitch_block getDbUnitsPerMicron]
set restitch_chain_count 8

# Return true for a cell that passes scan data on unchanged.
proc restitch_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Follow a net back through buffers to the flip-flop or input port that
# drives it, and return the flip-flop's name or "port:" and the port's name.
proc restitch_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![restitch_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the clock arrival at a flip-flop at the fast corner.
proc restitch_arrival {name} {
  return [get_property [get_pins "$name/CLK"] arrival_min_rise]
}

# scan sinks
# Every scan data pin, and the input of the buffer that leads each chain to
# its scan output, hangs on a net (its tap) that is driven from the flip-flop
# before it, directly or through the buffers of repair. The new chains hand
# these taps round, so that every tap keeps exactly one scan sink and no
# net gains a load.
set restitch_taps [dict create]
set restitch_sinks [dict create]
foreach inst [$restitch_block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [is_spare $inst]} {
    continue
  }
  set source [restitch_source [$pin getNet]]
  if {$source eq ""} {
    error "scan data of [$inst getName] comes from no flip-flop or port"
  }
  if {[dict exists $restitch_sinks $source]} {
    error "$source drives the scan data of [$inst getName] and of another flip-flop"
  }
  dict set restitch_taps $source [$pin getNet]
  dict set restitch_sinks $source $pin
}
set restitch_ends {}
for {set chain 0} {$chain < $restitch_chain_count} {incr chain} {
  set out_bterm [$restitch_block findBTerm "scan_out\[$chain\]"]
  if {$out_bterm eq "NULL" || [$out_bterm getNet] eq "NULL"} {
    error "no net on port scan_out\[$chain\]"
  }

  # Walk up the buffers to the one next to the last flip-flop. The walk
  # stops below a buffer that drives anything else, so that no functional
  # load moves with the chain end.
  set end_pin NULL
  set net [$out_bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![restitch_repeater [$driver getInst]]} {
      break
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      incr loads [expr {![$iterm isOutputSignal]}]
    }
    if {$loads != 1} {
      break
    }
    set end_pin [[$driver getInst] findITerm A]
    set net [$end_pin getNet]
  }
  if {$end_pin eq "NULL"} {
    error "scan_out\[$chain\] is driven by no buffer"
  }
  set source [restitch_source $net]
  if {$source eq "" || [dict exists $restitch_sinks $source]} {
    error "the end of chain $chain is not the last flip-flop of its own chain"
  }
  dict set restitch_taps $source $net
  dict set restitch_sinks $source $end_pin
  lappend restitch_ends $end_pin
}

# present chains
set restitch_order {}
set restitch_old_chains {}
for {set chain 0} {$chain < $restitch_chain_count} {incr chain} {
  set source "port:scan_in\[$chain\]"
  set end_pin [lindex $restitch_ends $chain]
  set names {}
  while {1} {
    if {![dict exists $restitch_sinks $source]} {
      error "chain $chain breaks after $source"
    }
    set sink [dict get $restitch_sinks $source]
    if {$sink eq $end_pin} {
      break
    }
    set source [[$sink getInst] getName]
    lappend names $source
    if {[llength $names] > [dict size $restitch_sinks]} {
      error "chain $chain does not reach scan_out\[$chain\]"
    }
  }
  lappend restitch_old_chains $names
  lappend restitch_order {*}$names
}
if {[llength $restitch_order] + $restitch_chain_count != [dict size $restitch_sinks]} {
  error "the chains hold [llength $restitch_order] of [expr {[dict size $restitch_sinks] - $restitch_chain_count}] scan flip-flops"
}

# flip-flop figures
# Each flip-flop takes its leaf clock net, its clock arrival at the fast
# corner, its centre and its place in the present order.
set restitch_flops [dict create]
set position 0
foreach name $restitch_order {
  set inst [$restitch_block findInst $name]
  set box [$inst getBBox]
  dict set restitch_flops $name [list [[[$inst findITerm CLK] getNet] getName] [restitch_arrival $name] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $position]
  incr position
}

# hold allowance
# Take a link as safe up to a skew 0.04 ns short of the first percentile of
# slack plus skew over the present links, which covers the repair's margin
# of 0.03 ns.
set restitch_own {}
foreach name $restitch_order {
  set source [restitch_source [[[$restitch_block findInst $name] findITerm SCD] getNet]]
  if {[string match port:* $source]} {
    continue
  }
  set slack [get_property [get_pins "$name/SCD"] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  lappend restitch_own [expr {$slack + [lindex [dict get $restitch_flops $name] 1] - [lindex [dict get $restitch_flops $source] 1]}]
}
if {[llength $restitch_own] < [llength $restitch_order] / 2} {
  error "only [llength $restitch_own] scan links are timed for hold"
}
set restitch_own [lsort -real $restitch_own]
set restitch_allowance [expr {[lindex $restitch_own [expr {[llength $restitch_own] / 100}]] - 0.04}]

# Return the skew and the cost of a link in um of wire. A link whose
# capture clock comes later than the allowance is charged 150 um and 3 um
# for every ps beyond it.
proc restitch_cost {from to} {
  lassign [dict get $::restitch_flops $from] leaf arrival x y
  lassign [dict get $::restitch_flops $to] next_leaf next_arrival next_x next_y
  set skew [expr {$next_arrival - $arrival}]
  set cost [expr {double(abs($next_x - $x) + abs($next_y - $y)) / $::restitch_dbu}]
  if {$skew > $::restitch_allowance} {
    set cost [expr {$cost + 150.0 + 3000.0 * ($skew - $::restitch_allowance)}]
  }
  return [list $skew $cost]
}

# reset synchronizer
# Its first stage stays followed by its second, as at stitching.
set sync_first [lsearch -inline -glob $restitch_order u_reset_sync.sync_meta_q*]
if {$sync_first eq ""} {
  error "no flip-flop u_reset_sync.sync_meta_q* on the chains"
}
set sync_second [lindex $restitch_order [expr {[lsearch -exact $restitch_order $sync_first] + 1}]]
set sync_load [[[[$restitch_block findInst $sync_first] findITerm Q] getNet] getITerms]
if {[lsearch -exact [lmap iterm $sync_load {expr {[[$iterm getMTerm] getName] eq "D" ? [[$iterm getInst] getName] : ""}}] $sync_second] < 0} {
  error "$sync_first is not followed on its chain by its second stage"
}

# local reordering
# The present order is kept for its short wire. Every link whose capture
# clock comes later than the allowance is taken out where the wire allows,
# either by reversing a run of up to 40 flip-flops around it or by moving
# the one to three flip-flops on one side of it into a gap up to 40 places
# away. A reversed run turns its own links round, and the cost counts them
# too. Four passes are made at most. The synchronizer pair never moves.
set restitch_window 40
set new_order $restitch_order
set count [llength $new_order]
set sync_positions [list [lsearch -exact $new_order $sync_first] [lsearch -exact $new_order $sync_second]]
set restitch_reversals 0
set restitch_moves 0
for {set pass 0} {$pass < 4} {incr pass} {
  set reversed 0
  set moved 0
  for {set link 0} {$link < $count - 1} {incr link} {
    lassign [restitch_cost [lindex $new_order $link] [lindex $new_order $link+1]] skew
    if {$skew <= $restitch_allowance} {
      continue
    }

    # Sum the link costs both ways across the window.
    set low [expr {max(0, $link - $restitch_window + 1)}]
    set high [expr {min($count - 1, $link + $restitch_window)}]
    set base [expr {max(0, $low - 1)}]
    array unset forward
    array unset backward
    array unset sum_forward
    array unset sum_backward
    set sum_forward($base) 0.0
    set sum_backward($base) 0.0
    for {set index $base} {$index <= min($high, $count - 2)} {incr index} {
      set forward($index) [lindex [restitch_cost [lindex $new_order $index] [lindex $new_order $index+1]] 1]
      set backward($index) [lindex [restitch_cost [lindex $new_order $index+1] [lindex $new_order $index]] 1]
      set sum_forward([expr {$index + 1}]) [expr {$sum_forward($index) + $forward($index)}]
      set sum_backward([expr {$index + 1}]) [expr {$sum_backward($index) + $backward($index)}]
    }

    # Find the reversal that lowers the cost most.
    set best_gain 1e-6
    set best {}
    for {set first $low} {$first <= $link + 1} {incr first} {
      set last_limit [expr {min($high, $first + $restitch_window - 1)}]
      for {set last [expr {max($first + 1, $link)}]} {$last <= $last_limit} {incr last} {
        set blocked 0
        foreach position $sync_positions {
          if {$position >= $first && $position <= $last} {
            set blocked 1
          }
        }
        if {$blocked} {
          break
        }
        set old [expr {$sum_forward($last) - $sum_forward($first)}]
        set new [expr {$sum_backward($last) - $sum_backward($first)}]
        if {$first > 0} {
          set old [expr {$old + $forward([expr {$first - 1}])}]
          set new [expr {$new + [lindex [restitch_cost [lindex $new_order $first-1] [lindex $new_order $last]] 1]}]
        }
        if {$last < $count - 1} {
          set old [expr {$old + $forward($last)}]
          set new [expr {$new + [lindex [restitch_cost [lindex $new_order $first] [lindex $new_order $last+1]] 1]}]
        }
        if {$old - $new > $best_gain} {
          set best_gain [expr {$old - $new}]
          set best [list $first $last]
        }
      }
    }

    # Find the move of a run of up to three flip-flops, on either side of
    # the link, to a gap in the window, forward or turned round.
    set best_move {}
    for {set length 1} {$length <= 3} {incr length} {
      foreach first [list [expr {$link - $length + 1}] [expr {$link + 1}]] {
        set last [expr {$first + $length - 1}]
        if {$first < 1 || $last > $count - 2} {
          continue
        }
        set blocked 0
        foreach position $sync_positions {
          if {$position >= $first && $position <= $last} {
            set blocked 1
          }
        }
        if {$blocked} {
          continue
        }
        set names [lrange $new_order $first $last]
        set inner_forward 0.0
        set inner_backward 0.0
        foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
          set inner_forward [expr {$inner_forward + [lindex [restitch_cost $from $to] 1]}]
          set inner_backward [expr {$inner_backward + [lindex [restitch_cost $to $from] 1]}]
        }
        set before [lindex $new_order $first-1]
        set after [lindex $new_order $last+1]
        set removal [expr {[lindex [restitch_cost $before [lindex $names 0]] 1] + [lindex [restitch_cost [lindex $names end] $after] 1]
          - [lindex [restitch_cost $before $after] 1]}]
        set gap_limit [expr {min($count - 2, $link + $restitch_window)}]
        for {set gap [expr {max(0, $link - $restitch_window)}]} {$gap <= $gap_limit} {incr gap} {
          if {($gap >= $first - 1 && $gap <= $last) || $gap == [lindex $sync_positions 0]} {
            continue
          }
          set left [lindex $new_order $gap]
          set right [lindex $new_order $gap+1]
          set opened [lindex [restitch_cost $left $right] 1]
          set forward_gain [expr {$removal + $opened - [lindex [restitch_cost $left [lindex $names 0]] 1]
            - [lindex [restitch_cost [lindex $names end] $right] 1]}]
          set backward_gain [expr {$removal + $opened - [lindex [restitch_cost $left [lindex $names end]] 1]
            - [lindex [restitch_cost [lindex $names 0] $right] 1] + $inner_forward - $inner_backward}]
          if {$forward_gain > $best_gain} {
            set best_gain $forward_gain
            set best_move [list $first $last $gap 0]
          }
          if {$length > 1 && $backward_gain > $best_gain} {
            set best_gain $backward_gain
            set best_move [list $first $last $gap 1]
          }
        }
      }
    }

    # Apply the better of the two.
    if {[llength $best_move]} {
      lassign $best_move first last gap turned
      set names [lrange $new_order $first $last]
      if {$turned} {
        set names [lreverse $names]
      }
      set new_order [lreplace $new_order $first $last]
      if {$gap > $last} {
        incr gap -[llength $names]
      }
      set new_order [linsert $new_order [expr {$gap + 1}] {*}$names]
      set sync_positions [list [lsearch -exact $new_order $sync_first] [lsearch -exact $new_order $sync_second]]
      incr moved
    } elseif {[llength $best]} {
      lassign $best first last
      set new_order [concat [lrange $new_order 0 $first-1] [lreverse [lrange $new_order $first $last]] [lrange $new_order $last+1 end]]
      incr reversed
    }
  }
  incr restitch_reversals $reversed
  incr restitch_moves $moved
  if {!$reversed && !$moved} {
    break
  }
}

# chains of equal length
set restitch_chains [split_chains $new_order $restitch_chain_count $sync_first]

# Return the link figures of a list of chains: wire between flip-flop
# centres in um, links over the allowance, and links with shared leaf nets.
proc restitch_figures {chains} {
  set wire 0.0
  set late 0
  set shared 0
  set links 0
  foreach names $chains {
    foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
      lassign [restitch_cost $from $to] skew cost
      lassign [dict get $::restitch_flops $from] leaf arrival x y
      lassign [dict get $::restitch_flops $to] next_leaf next_arrival next_x next_y
      set wire [expr {$wire + double(abs($next_x - $x) + abs($next_y - $y)) / $::restitch_dbu}]
      incr late [expr {$skew > $::restitch_allowance}]
      incr shared [expr {$leaf eq $next_leaf}]
      incr links
    }
  }
  return [list $wire $late $shared $links]
}

# rewiring
# Collect the new sink of every tap first, then disconnect and reconnect
# only the sinks that change.
set restitch_changes {}
set chain 0
foreach names $restitch_chains {
  set sources [concat [list "port:scan_in\[$chain\]"] $names]
  set sinks [concat [lmap name $names {[$restitch_block findInst $name] findITerm SCD}] [list [lindex $restitch_ends $chain]]]
  foreach source $sources sink $sinks {
    set tap [dict get $restitch_taps $source]
    if {[$sink getNet] ne $tap} {
      lappend restitch_changes [list $sink $tap]
    }
  }
  incr chain
}
foreach change $restitch_changes {
  [lindex $change 0] disconnect
}
foreach change $restitch_changes {
  lassign $change sink tap
  $sink connect $tap
}

# Place each scan output buffer beside its chain's new last flip-flop, for
# the detailed placement that follows to legalize.
set chain 0
foreach names $restitch_chains {
  set buffer [[lindex $restitch_ends $chain] getInst]
  if {[lindex $names end] ne [lindex $restitch_old_chains $chain end]} {
    set box [[$restitch_block findInst [lindex $names end]] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  incr chain
}

# chain report
set old_figures [restitch_figures $restitch_old_chains]
set new_figures [restitch_figures $restitch_chains]
puts [format "Scan restitch: hold allowance %.3f ns at fast, %d runs reversed, %d runs moved, %d of %d scan pins moved" \
  $restitch_allowance $restitch_reversals $restitch_moves [llength $restitch_changes] [llength $restitch_order]]
puts [format "  %-8s %12s %12s %12s" "" "um between" "over allow." "shared leaf"]
foreach label {before after} figures [list $old_figures $new_figures] {
  lassign $figures wire late shared links
  puts [format "  %-8s %12.0f %12d %12d" $label $wire $late $shared]
}
# Write a list of chains in the format of the stitching report.
proc restitch_list {file_name chains} {
  set channel [open $file_name w]
  puts $channel "# scan chains in shift order, from scan_in\[i\] to scan_out\[i\]"
  set chain 0
  foreach names $chains {
    puts $channel "chain $chain [llength $names]"
    puts $channel [join [lmap name $names {string map {\\ {}} $name}] \n]
    incr chain
  }
  close $channel
}

# The placement's order is written again from the database, so that a
# second run of the stage cannot take the new list for it.
set report_file [file join $flow_dir reports scan_chains.txt]
file mkdir [file dirname $report_file]
restitch_list [file join $flow_dir reports 3_place_scan_chains.txt] $restitch_old_chains
restitch_list $report_file $restitch_chains
puts [format "  %-5s %6s  %s" chain length "first .. last"]
set chain 0
foreach names $restitch_chains {
  set plain [lmap name $names {string map {\\ {}} $name}]
  puts [format "  %-5d %6d  %s .. %s" $chain [llength $names] [lindex $plain 0] [lindex $plain end]]
  incr chain
}
puts "  chains listed in $report_file"
