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
# Liberty allows a fanout of 8 on every net, the clock included, so the
# leaf clusters hold at most 8 sinks. Three quarters of the registers sit
# behind the clock gates and their clones, each with a tree of its own, so
# the levels are balanced across the gates.
# The tree builder puts the clock gates on the macros' tree, whose default
# clusters of 4 may span the whole die (1569 um). The gates are clustered
# by 8 within 100 um instead, which brought the mean register arrival at
# slow from 2.85 to 2.76 ns with the gate clones. With buffers every
# 100 um, the trunk to the register leaves then held 11 buffers (1.2 ns at
# slow). Every 200 um took the mean to 2.42 ns with the same spread
# (-0.33 to +0.39 ns about the mean), and setup met after the stage.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 -balance_levels -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets
detailed_placement

# propagated clocks
# The flow constraints time ports from the mean clock arrival once the tree
# is built, so they are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "Before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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
# The tree reaches each macro through a chain of delay buffers that balance
# it against the registers. A macro whose read path has less setup slack
# than its inputs is clocked early by half the difference: its clock pin
# leaves the chain and is driven by a buffer of its own from the net up the
# chain whose arrival is early enough. The buffer stands at that net's
# driver, so the trunk gains one input pin and none of the wire to the
# macro, and the registers under that net keep their arrival (with the pin
# itself moved onto the trunk, the long wire and its repair buffers made
# one subtree of registers 0.7 ns late in run r04). Clocking a macro early
# also widens the hold window of its inputs, which the data pins of the
# 256x64 macros need. The advance is held to 1 ns, so that the read
# registers keep their hold margin at the fast corner.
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

# Buffer the long clock wires. The branches of the gated trees run up to
# 600 um between levels; left so, 120 clock pins of run r05a had edges over
# 0.25 ns at slow once routed (0.85 ns at worst). The repair takes the
# smallest buffer it may use, and in run r04 it put sg13g2_buf_2 cells on
# 400 fF leaf nets (1.3 ns edges once routed), so the two smallest
# buffers are barred while it runs.
set_dont_use [concat $dont_use_cells sg13g2_buf_1 sg13g2_buf_2]
repair_clock_nets -max_wire_length 300
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
detailed_placement
estimate_parasitics -placement

# Upsize the drivers of slow clock pins. After the repair, the few clock
# pins with edges over 120 ps at slow hang on leaf wires of 200 to 400 um
# behind the repair's sg13g2_buf_4 and sg13g2_buf_8. Cutting the wires at
# 200 um instead unbalanced the tree (mean register arrival 3.06 against
# 2.76 ns at slow), so only these drivers take sg13g2_buf_16.
set strong_master [[ord::get_db] findMaster sg13g2_buf_16]
set upsized {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *gcp* [$master getName]]} {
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
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [$driver getMaster] ne $strong_master} {
    lappend upsized $driver
  }
}
foreach driver [lsort -unique $upsized] {
  $driver swapMaster $strong_master
}
puts "Clock leaf drivers upsized: [llength [lsort -unique $upsized]]"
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
    } elseif {[$master isSequential] && ![string match *gcp* [$master getName]]} {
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
