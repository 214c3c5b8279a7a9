# Chebba-PID clock tree

source [file join [file dirname [info script]] load.tcl]

# database
read_db $flow_dir/3_place.odb
read_constraints
source [file join [file dirname [info script]] rc.tcl]
set_corner_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# clock tree
# Cluster the leaves by 8 (Liberty's fanout) and the gates by 8 within 100 um,
# and build from sg13g2_buf_4 and sg13g2_buf_8 without dummy loads, because
# the builder's defaults span the die and took about twice the clock power.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -repair_clock_nets
source [file join [file dirname [info script]] gated_trees.tcl]
detailed_placement

# propagated clocks
# The flow constraints time ports from the mean clock arrival once the tree
# is built, so they are read again, after the wire estimate that the
# arrival is measured on.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# clock connections across the macro stacks
# Move a clock pin whose driver lies across a macro stack to a near net of
# the same gated tree with a matching arrival, because no clock wire passes
# over an SRAM and the detour round the column's end makes the pin late.
# Behind a closed channel the new driver is sought 0.2 ns earlier, since the
# old driver's wire to the pin was the longest of its branch.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# The length of the shortest path between two points that goes round the
# end of the macros lying between them, or 0 when a vertical path between
# them, at some x between the two, passes no macro. A channel under 60 um
# wide counts as closed beside two or more macros, because the global
# router takes clock wires that must pass there round the far end instead.
proc detour_length {xa ya xb yb {closed_name ""}} {
  if {$closed_name ne ""} {
    upvar 1 $closed_name closed
    set closed 0
  }
  set low [expr {min($ya, $yb)}]
  set high [expr {max($ya, $yb)}]
  set core [[ord::get_db_block] getCoreArea]
  set narrow [expr {60 * $::dbu}]
  set spans {}
  set west_passed 0
  set east_passed 0
  set channel_west ""
  set channel_east ""
  foreach box $::macro_boxes {
    if {[$box yMax] > $low && [$box yMin] < $high} {
      lappend spans [list [$box xMin] [$box xMax]]
      if {[$box yMin] > $low && [$box yMax] < $high} {
        if {[$box xMin] - [$core xMin] < $narrow} {
          incr west_passed
          set channel_west [expr {$channel_west eq "" ? [$box xMin] : min($channel_west, [$box xMin])}]
        }
        if {[$core xMax] - [$box xMax] < $narrow} {
          incr east_passed
          set channel_east [expr {$channel_east eq "" ? [$box xMax] : max($channel_east, [$box xMax])}]
        }
      }
    }
  }
  set west_closed [expr {$west_passed >= 2}]
  set east_closed [expr {$east_passed >= 2}]
  # the run of abutting macro spans that covers the point furthest left,
  # or, where that point lies in a closed channel, the run beside it
  set spans [lsort -integer -index 0 $spans]
  set start [expr {min($xa, $xb)}]
  if {$west_closed && $start < $channel_west} {
    set start $channel_west
  }
  set west ""
  set east ""
  foreach span $spans {
    lassign $span left right
    if {$east eq ""} {
      if {$left <= $start && $right > $start} {
        lassign $span west east
      }
    } elseif {$left <= $east && $right > $east} {
      set east $right
    }
  }
  set end [expr {max($xa, $xb)}]
  if {$east_closed && $end > $channel_east} {
    set end $channel_east
  }
  if {$east eq "" || $east < $end} {
    return 0
  }
  set round_west [expr {$west_closed ? 1e12 : abs($xa - $west) + abs($xb - $west)}]
  set round_east [expr {$east_closed ? 1e12 : abs($xa - $east) + abs($xb - $east)}]
  set closed [expr {$west_closed || $east_closed}]
  return [expr {($high - $low) + min($round_west, $round_east)}]
}

# 1 when every vertical path between two points, at any x between them,
# passes over a macro
proc vertical_blocked {xa ya xb yb} {
  return [expr {[detour_length $xa $ya $xb $yb] > 0}]
}

# The clock gate (or "port") at the top of an instance's run of buffers
proc clock_domain {inst} {
  for {set step 0} {$step < 100} {incr step} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
  }
  error "clock domain: no top above [$inst getName]"
}

# The clock domain with a gate's clones taken as one, since they share
# the gate's enable
proc gate_family {inst} {
  return [regsub {_clone[0-9]+$} [clock_domain $inst] {}]
}

# The instances that a clock pin's instance drives, down the tree
proc clock_subtree {inst} {
  set found [dict create [$inst getName] 1]
  set pending [list $inst]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {[$load isOutputSignal] || [dict exists $found [$next getName]]} {
          continue
        }
        dict set found [$next getName] 1
        lappend pending $next
      }
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the clock nets driven by a buffer or a clock gate
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || !([string match sg13g2_buf_* [$master getName]] || [string match *gcp* [$master getName]])} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  dict set tree_nets [$net getName] [list $net $driver $x $y \
    [gate_family [$driver getInst]] [pin_arrival $driver]]
}

set moved 0
set unmoved 0
set closed_shift 0.2
dict for {name entry} $tree_nets {
  lassign $entry net driver driver_x driver_y domain arrival
  foreach pin [clock_pins $net] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    if {![vertical_blocked $driver_x $driver_y $pin_x $pin_y]} {
      continue
    }
    set detour [detour_length $driver_x $driver_y $pin_x $pin_y closed]
    set shift [expr {$closed ? $closed_shift : 0.0}]
    set subtree [clock_subtree [$pin getInst]]
    set best ""
    set best_distance 0
    dict for {other other_entry} $tree_nets {
      lassign $other_entry other_net other_driver x y other_domain other_arrival
      if {$other eq $name || $other_domain ne $domain || abs($other_arrival - ($arrival - $shift)) > 0.08
          || [llength [clock_pins $other_net]] >= 8 || [dict exists $subtree [[$other_driver getInst] getName]]
          || [vertical_blocked $x $y $pin_x $pin_y]} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance >= $detour} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {$best eq ""} {
      puts [format "Clock pin %s across a macro stack from %s: no net on its side nearer than the %.0f um round the stack" \
        $pin_name [[$driver getInst] getName] [expr {$detour / double($dbu)}]]
      incr unmoved
      continue
    }
    set best_net [lindex [dict get $tree_nets $best] 0]
    puts [format "Clock pin %s across a macro stack from %s (%.3f ns, %.0f um round the stack): moved to %s (%.3f ns), %.0f um away" \
      $pin_name [[$driver getInst] getName] $arrival [expr {$detour / double($dbu)}] $best \
      [lindex [dict get $tree_nets $best] 5] [expr {$best_distance / double($dbu)}]]
    $pin disconnect
    $pin connect $best_net
    incr moved
  }
}
# Remove the buffers left driving nothing, up their chains.
set removed 0
set destroyed [dict create]
dict for {name entry} $tree_nets {
  if {[dict exists $destroyed $name]} {
    continue
  }
  set net [lindex $entry 0]
  while {[llength [clock_pins $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    dict set destroyed [$net getName] 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}
puts "Clock pins moved off macro-stack crossings: $moved, left: $unmoved, buffers removed: $removed"
estimate_parasitics -placement

# port registers near the mean arrival
# Sign-off holds the registers on port paths within 0.5 ns of the mean
# clock arrival at slow. Built from small buffers, the tree brought the
# event output registers up to 0.29 ns after the mean at this stage and
# 0.48 ns once routed globally, since routed clock wires load a small
# driver more than the estimate does. A port register whose clock comes
# over 0.15 ns after the mean moves to the nearest clock net within 150 um
# of the same gate or its clones (or of the ungated tree) whose driver is
# at least 0.1 ns earlier and at most 0.05 ns before the mean. On a net
# with 8 pins it takes the place of a register that faces no port.
set port_late 0.15
set port_pull 0.10
set port_reach [expr {150 * $dbu}]

set register_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]] && ![is_spare $inst]} {
    lappend register_arrivals [pin_arrival [$inst findITerm CLK]]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set data_inputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|rst_n|test_mode|scan_.*)$}]]
set data_outputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
    dict set port_registers [$inst getName] $inst
  }
}

set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[string match sg13g2_buf_* [$master getName]] || [string match *gcp* [$master getName]]} {
    lassign [$driver getAvgXY] found x y
    lappend leaf_nets [list [$net getName] $net $x $y [gate_family [$driver getInst]] [pin_arrival $driver]]
  }
}
set leaf_nets [lsort -index 0 $leaf_nets]

# Return a register clock pin on a net, of no port register, within reach
# of a point, or NULL.
proc swap_candidate {net x y} {
  foreach iterm [clock_pins $net] {
    set inst [$iterm getInst]
    if {[dict exists $::port_registers [$inst getName]] || ![[$inst getMaster] isSequential]
        || [string match *gcp* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - $x) + abs($pin_y - $y) <= $::port_reach} {
      return $iterm
    }
  }
  return NULL
}

set pulled 0
set swapped 0
set worst_before 0.0
foreach name [lsort [dict keys $port_registers]] {
  set inst [dict get $port_registers $name]
  set pin [$inst findITerm CLK]
  set late [expr {[pin_arrival $pin] - $mean_arrival}]
  set worst_before [expr {max($worst_before, $late)}]
  if {$late <= $port_late} {
    continue
  }
  set old_net [$pin getNet]
  set driver [$old_net getFirstOutput]
  set family [gate_family [$driver getInst]]
  set arrival [pin_arrival $driver]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set best ""
  foreach entry $leaf_nets {
    lassign $entry other_name other x y other_family other_arrival
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$other_family ne $family || $other_arrival > $arrival - $port_pull || $other_arrival < $mean_arrival - 0.05
        || $distance > $port_reach || [vertical_blocked $x $y $pin_x $pin_y]} {
      continue
    }
    set partner NULL
    if {[llength [clock_pins $other]] >= 8} {
      set partner [swap_candidate $other $driver_x $driver_y]
      if {$partner eq "NULL"} {
        continue
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_partner $partner
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  $pin disconnect
  $pin connect $best
  if {$best_partner ne "NULL"} {
    $best_partner disconnect
    $best_partner connect $old_net
    incr swapped
  } else {
    incr pulled
  }
  if {![llength [clock_pins $old_net]] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old_net
  }
}
puts [format "Port registers: %d, latest %.3f ns after the mean of %.3f ns, %d moved to earlier clock nets, %d swapped with other registers" \
  [dict size $port_registers] $worst_before $mean_arrival $pulled $swapped]
estimate_parasitics -placement

# setup repair
repair_timing -setup -repair_tns 100 -match_cell_footprint
detailed_placement
estimate_parasitics -placement

# Return the worst setup slack over the macro's pins of one direction.
proc macro_slack {inst direction} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
    if {[get_property $pin name] eq "A_CLK"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the arrival of the rising clock edge at a pin at the slow corner.
proc clock_arrival {inst pin_name} {
  return [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
}

# Return the input pin of a clock buffer, or NULL at anything else.
proc buffer_input {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [$inst findITerm A]
}

# macro clocks
# Clock a macro whose read path has less slack than its inputs early by half
# the difference, from a buffer of its own at the driver of an earlier net up
# its delay chain, so that the trunk gains no wire. The advance is held to
# 1 ns to keep the read registers' hold margin at the fast corner.
set advance_limit 1.0
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set input_slack [macro_slack $inst input]
  set read_slack [macro_slack $inst output]
  set advance [expr {min($advance_limit, max(0.0, ($input_slack - $read_slack) / 2))}]
  set clock_pin [$inst findITerm A_CLK]
  set arrival [clock_arrival $inst A_CLK]
  dict set arrivals $inst [list $input_slack $read_slack $advance $arrival]
  set target NULL
  set target_driver NULL
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [buffer_input [$driver getInst]]
    if {$input eq "NULL" || $arrival - [clock_arrival [$driver getInst] A] > $advance} {
      break
    }
    set net [$input getNet]
    set target $net
    set target_driver [$net getFirstOutput]
  }
  if {$target ne "NULL"} {
    set old_net [$clock_pin getNet]
    $clock_pin disconnect

    # the macro's own buffer at the tap
    set tap [odb::dbInst_create $block $tap_master [free_name Inst clock_macro_tap_ 0]]
    [$tap findITerm A] connect $target
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    if {$target_driver ne "NULL"} {
      lassign [[$target_driver getInst] getLocation] tap_x tap_y
    } else {
      lassign [list $pin_x $pin_y] tap_x tap_y
    }
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED

    # A repeater every 300 um on the way to the macro keeps its clock edge
    # sharp.
    set distance [expr {(abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / double($dbu)}]
    set repeaters [expr {int(ceil($distance / 300.0)) - 1}]
    set stage $tap
    for {set index 1} {$index <= $repeaters + 1} {incr index} {
      set stage_net [odb::dbNet_create $block [$stage getName]_net]
      $stage_net setSigType CLOCK
      [$stage findITerm X] connect $stage_net
      if {$index > $repeaters} {
        $clock_pin connect $stage_net
        break
      }
      set share [expr {double($index) / ($repeaters + 1)}]
      set stage [odb::dbInst_create $block $tap_master [$tap getName]_$index]
      [$stage findITerm A] connect $stage_net
      $stage setLocation [expr {round($tap_x + $share * ($pin_x - $tap_x))}] \
        [expr {round($tap_y + $share * ($pin_y - $tap_y))}]
      $stage setPlacementStatus PLACED
    }

    # Remove the buffers that now drive nothing.
    while {[llength [$old_net getITerms]] == 1} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      set next_net [[buffer_input $driver] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
  }
  estimate_parasitics -placement
}

# Buffer the long clock wires with the two smallest buffers barred, because
# on leaf nets of 400 fF they gave edges of over a nanosecond once routed.
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2]
repair_clock_nets -max_wire_length 300
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
detailed_placement
estimate_parasitics -placement

# Upsize to sg13g2_buf_16 the drivers of the few clock pins with edges over
# 120 ps at slow, which hang on leaf wires of 200 to 400 um, because cutting
# those wires shorter made the tree late.
set strong_master [[ord::get_db] findMaster sg13g2_buf_16]
set upsized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *gcp* [$master getName]] || [is_spare $inst]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq "" || [get_property $pin slew_max] <= 0.12} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver [$driver getInst]
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [$driver getMaster] ne $strong_master
      && $driver ni $upsized} {
    lappend upsized $driver
  }
}
foreach driver $upsized {
  $driver swapMaster $strong_master
}
puts "Clock leaf drivers upsized: [llength $upsized]"
detailed_placement
estimate_parasitics -placement
set channel [open $reports/4_cts_macros.rpt w]
puts $channel [format "%-28s %9s %9s %11s %9s" macro "input ns" "read ns" "advance ns" "moved ns"]
dict for {inst figures} $arrivals {
  lassign $figures input_slack read_slack advance arrival
  set line [format "%-28s %9.3f %9.3f %11.3f %9.3f" [regsub {\.u_macro$} [$inst getName] {}] \
    $input_slack $read_slack $advance [expr {$arrival - [clock_arrival $inst A_CLK]}]]
  puts $line
  puts $channel $line
}
close $channel

# clock wires round the macro stacks
# Drive a clock pin that its net reaches by no L-shaped path clear of the
# macros through a buffer in the channel at the near end of the macros, one
# for each gate family and channel point. The long-wire repair puts its
# buffers on a Steiner tree across the SRAMs, and the router then takes such
# nets round the far end of the column.
proc segment_blocked {xa ya xb yb} {
  foreach box $::macro_boxes {
    if {min($xa, $xb) < [$box xMax] && max($xa, $xb) > [$box xMin]
        && min($ya, $yb) < [$box yMax] && max($ya, $yb) > [$box yMin]} {
      return 1
    }
  }
  return 0
}

proc l_blocked {xa ya xb yb} {
  return [expr {([segment_blocked $xa $ya $xb $ya] || [segment_blocked $xb $ya $xb $yb])
             && ([segment_blocked $xa $ya $xa $yb] || [segment_blocked $xa $yb $xb $yb])}]
}

# The point in the channel at the near end of the macro run between two
# points, or {} where no run lies between them
proc channel_point {xa ya xb yb} {
  set low [expr {min($ya, $yb)}]
  set high [expr {max($ya, $yb)}]
  set spans {}
  foreach box $::macro_boxes {
    if {[$box yMax] > $low && [$box yMin] < $high} {
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set start [expr {min($xa, $xb)}]
  set run {}
  foreach span $spans {
    lassign $span left right bottom top
    if {![llength $run]} {
      if {$left <= $start && $right > $start} {
        set run $span
      }
    } elseif {$left <= [lindex $run 1] && $right > [lindex $run 1]} {
      lset run 1 $right
      lset run 2 [expr {min([lindex $run 2], $bottom)}]
      lset run 3 [expr {max([lindex $run 3], $top)}]
    }
  }
  if {![llength $run]} {
    return {}
  }
  lassign $run west east run_low run_high
  set margin [expr {25 * $::dbu}]
  # a channel closed to the way past (see detour_length) is not taken
  set core [[ord::get_db_block] getCoreArea]
  set west_passed 0
  set east_passed 0
  foreach box $::macro_boxes {
    if {[$box yMin] > $low && [$box yMax] < $high} {
      if {[$box xMin] - [$core xMin] < 60 * $::dbu} {
        incr west_passed
      }
      if {[$core xMax] - [$box xMax] < 60 * $::dbu} {
        incr east_passed
      }
    }
  }
  set round_west [expr {$west_passed >= 2 ? 1e12 : abs($xa - $west) + abs($xb - $west)}]
  set round_east [expr {$east_passed >= 2 ? 1e12 : abs($xa - $east) + abs($xb - $east)}]
  if {$round_west <= $round_east} {
    set x [expr {$west - $margin}]
  } else {
    set x [expr {$east + $margin}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  if {$yb < $ya} {
    set y [expr {max($run_low, $yb) - 10 * $::dbu}]
  } else {
    set y [expr {min($run_high, $yb) + 10 * $::dbu}]
  }
  return [list $x $y]
}

set channel_master [[ord::get_db] findMaster sg13g2_buf_8]
set channel_groups [dict create]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach pin [clock_pins $net] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    if {![l_blocked $driver_x $driver_y $pin_x $pin_y]} {
      continue
    }
    set point [channel_point $driver_x $driver_y $pin_x $pin_y]
    if {[llength $point]} {
      dict lappend channel_groups [list {*}$point [gate_family [$driver getInst]]] [list [$net getName] $pin]
    }
  }
}

# Remove a clock net's driver, and the buffers up its chain, while they
# drive nothing.
proc remove_idle_chain {net} {
  while {$net ne "NULL" && [llength [clock_pins $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set channel_buffers 0
set channel_bypassed 0
set channel_merged 0
set channel_reach [expr {200 * $dbu}]
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach key [dict keys $channel_groups] {
  lassign $key channel_x channel_y family
  set members [dict get $channel_groups $key]
  set name [lindex $members 0 0]
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block $channel_master [free_name Inst clock_channel_ $channel_buffers]]
  set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  set names {}
  set others {}
  foreach member $members {
    lassign $member member_name pin
    lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    $pin disconnect
    $pin connect $buffer_net
    if {$member_name ne $name && $member_name ni $others} {
      lappend others $member_name
    }
  }
  [$buffer findITerm A] connect $net
  $buffer setLocation $channel_x $channel_y
  $buffer setPlacementStatus PLACED
  incr channel_buffers
  set note ""
  # other drivers of the same gate family left driving nothing
  foreach other $others {
    set other_net [$block findNet $other]
    if {$other_net ne "NULL"} {
      append note ", also for $other"
      remove_idle_chain $other_net
    }
  }
  set old [$driver getInst]
  if {[llength [clock_pins $net]] == 1 && [string match sg13g2_buf_* [[$old getMaster] getName]]} {
    set input_net [[$old findITerm A] getNet]
    set upper [$input_net getFirstOutput]
    if {$upper ne "NULL"} {
      lassign [$upper getAvgXY] found upper_x upper_y
      if {![l_blocked $upper_x $upper_y $channel_x $channel_y]} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $input_net
        append note ", in place of [$old getName]"
        odb::dbInst_destroy $old
        odb::dbNet_destroy $net
        incr channel_bypassed
      }
    }
  }
  # The buffers that the channel buffer drives, where their own loads lie
  # within reach of it and come to at most 8, are taken out.
  set loads [clock_pins $buffer_net]
  set taken {}
  set count 0
  foreach load $loads {
    set next [$load getInst]
    if {![string match sg13g2_buf_* [[$next getMaster] getName]]} {
      incr count
      continue
    }
    set next_loads [clock_pins [[$next findITerm X] getNet]]
    set reach 0
    foreach next_load $next_loads {
      lassign [$next_load getAvgXY] found load_x load_y
      set reach [expr {max($reach, abs($load_x - $channel_x) + abs($load_y - $channel_y))}]
    }
    if {$reach <= $channel_reach} {
      lappend taken $next
      incr count [llength $next_loads]
    } else {
      incr count
    }
  }
  if {[llength $taken] && $count <= $leaf_sink_limit} {
    foreach next $taken {
      set next_net [[$next findITerm X] getNet]
      foreach load [clock_pins $next_net] {
        $load disconnect
        $load connect $buffer_net
      }
      if {[lsearch $buffer_sizes [[$next getMaster] getName]] > [lsearch $buffer_sizes [[$buffer getMaster] getName]]} {
        $buffer swapMaster [$next getMaster]
      }
      append note ", driving the loads of [$next getName]"
      odb::dbInst_destroy $next
      odb::dbNet_destroy $next_net
      incr channel_merged
    }
  }
  puts [format "Clock channel buffer %s at (%.0f, %.0f) on %s%s: %s" [$buffer getName] \
    [expr {$channel_x / double($dbu)}] [expr {$channel_y / double($dbu)}] $name $note [join $names " "]]
}
puts "Clock channel buffers: $channel_buffers, $channel_bypassed of them in place of the buffer before, $channel_merged buffers after them taken out"
detailed_placement
estimate_parasitics -placement

# scan chains by clock arrival
source [file join [file dirname [info script]] scan_restitch.tcl]
# the fanout limit once more, after the clock edits since the builder
split_wide_clock_nets $leaf_sink_limit
detailed_placement
estimate_parasitics -placement

# setup and hold repair
# Both corners are loaded, so hold is repaired at the fast corner against
# setup at the slow one.
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# checks
check_gating
check_placed
check_macros
check_supply_pins

# Report the clock arrival at the registers and macros. The late arrival
# comes from the slow corner and the early one from the fast corner.
proc report_insertion {corner property channel} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin_name A_CLK
    } elseif {[$master isSequential] && ![string match *gcp* [$master getName]] && ![is_spare $inst]} {
      set pin_name CLK
    } else {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    lappend arrivals [get_property $pin $property]
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set line [format "%-6s %6d sinks  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns (1%%-99%% %.3f ns)" \
    $corner $count [lindex $arrivals 0] $mean [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {[lindex $arrivals [expr {int(0.99 * $count)}]] - [lindex $arrivals [expr {int(0.01 * $count)}]]}]]
  puts $line
  puts $channel $line
}

# timing summary
set channel [open $reports/4_cts_clock.rpt w]
report_insertion slow arrival_max_rise $channel
report_insertion fast arrival_min_rise $channel
close $channel
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/4_cts_hold.rpt

write_db $flow_dir/4_cts.odb
