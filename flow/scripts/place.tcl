# Chebba-PID placement

source [file join [file dirname [info script]] load.tcl]

# database
read_db $flow_dir/2_floorplan.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports
check_macros
check_unconstrained

# port buffers
buffer_ports

# global placement
# Timing-driven placement stays off, as in the scan flow that is known to work
# on this kit. The read registers below cover the paths that need it most.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

# Release the pass-through registers, which the floorplan held beside their
# pins, so that legalization may move them.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# read registers at the macro pins
# Move every register that an SRAM output reaches through its bank mux to the
# middle of the pins that feed it. The read takes 5.3 ns of the period at the
# slow corner, so the mux and register must sit at the pins, while the
# register's own loads have the next cycle. The placer alone pulled some of
# these registers hundreds of microns towards their loads.
set read_sources [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  foreach end [get_fanout -from $pin -endpoints_only -flat -levels 4] {
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend read_sources [$iterm getInst] [list $x $y]
    }
  }
}
dict for {inst points} $read_sources {
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $inst setLocation $x $y
}
puts "Read registers: [dict size $read_sources] moved to their macro pins"

# electrical repair
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
global_connect

# setup repair
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# checks
check_placed
check_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# timing summary
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.rpt

# worst slack by stage
# Group setup endpoints by the stage prefix of their register, or by the
# macro or port that they reach.
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
array set worst {}
array set failing {}
array set count {}
foreach end $ends {
  set pin [get_full_name [$end pin]]
  set start [get_full_name [get_property $end startpoint]]
  set slack [$end slack]
  if {[string first / $pin] < 0} {
    set stage port
  } elseif {[regexp {/A_[A-Z_]+(\[\d+\])?$} $pin]} {
    set stage macro:[regsub {^.*\.(u_[a-z0-9_]+)\.u_macro/.*$} $pin {\1}]
  } elseif {[regexp {\.u_cell/[A-Z]+$} $pin]} {
    set stage "clock gate"
  } else {
    set leaf [lindex [split [regsub {/[A-Z_]+$} $pin {}] .] end]
    set stage [lindex [split $leaf _] 0]
  }
  incr count($stage)
  if {$slack < 0} {
    incr failing($stage)
  }
  if {![info exists worst($stage)] || $slack < [lindex $worst($stage) 0]} {
    set worst($stage) [list $slack $start $pin]
  }
}
set channel [open $reports/3_place_stages.rpt w]
puts $channel [format "%-22s %9s %9s %9s  %s" stage "slack ns" endpoints failing "worst path"]
foreach stage [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[lindex $worst($a) 0] < [lindex $worst($b) 0] ? -1 : 1}
}}} [array names worst]] {
  lassign $worst($stage) slack start pin
  set line [format "%-22s %9.3f %9d %9d  %s -> %s" $stage [sta::time_sta_ui $slack] $count($stage) \
    [expr {[info exists failing($stage)] ? $failing($stage) : 0}] $start $pin]
  puts $channel $line
  puts $line
}
close $channel

# density by floorplan region
set bank0_low [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *bank0_low*]
set bank0_high [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *bank0_high*]
set bank1_low [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *bank1_low*]
set bank1_high [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *bank1_high*]
set core [$block getCoreArea]
set column_left [[$bank0_low getBBox] xMin]
set column_right [[$bank0_low getBBox] xMax]
set middle [[$bank1_low getBBox] yMin]
set regions [list \
  "west strip" [list [$core xMin] [$core yMin] $column_left [$core yMax]] \
  "north channel" [list $column_left [[$bank1_low getBBox] yMax] $column_right [[$bank0_low getBBox] yMin]] \
  "south channel" [list $column_left [[$bank1_high getBBox] yMax] $column_right [[$bank0_high getBBox] yMin]] \
  "logic column north" [list $column_right $middle [$core xMax] [$core yMax]] \
  "logic column south" [list $column_right [$core yMin] [$core xMax] $middle]]
set channel [open $reports/3_place_regions.rpt w]
puts $channel [format "%-20s %12s %12s %8s" region "free um2" "cells um2" density]
foreach {name box} $regions {
  lassign $box x1 y1 x2 y2
  set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    set width [expr {min([$inst_box xMax], $x2) - max([$inst_box xMin], $x1)}]
    set height [expr {min([$inst_box yMax], $y2) - max([$inst_box yMin], $y1)}]
    if {$width <= 0 || $height <= 0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - double($width) * $height}]
    } else {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set line [format "%-20s %12.0f %12.0f %7.1f%%" $name [expr {$free / $dbu / $dbu}] [expr {$used / $dbu / $dbu}] [expr {100 * $used / $free}]]
  puts $channel $line
  puts $line
}
close $channel

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
