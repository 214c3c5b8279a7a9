# Chebba-PID routing

source [file join [file dirname [info script]] load.tcl]

# database
read_db $flow_dir/4_cts.odb
source [file join [file dirname [info script]] rc.tcl]
set_corner_rc
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# layers
# Signals stay on Metal2 to Metal5. TopMetal1 carries the grid and
# TopMetal2 is left to the chip. The clock takes Metal4 and Metal5, whose
# resistance is a third of the lower layers', because some leaf nets must
# run around the macro column and would otherwise reach their registers
# with edges of over 150 ps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer

# clock rules
# Take the tree builder's non-default rules off every net before global
# routing, because the incremental route stopped on one of them (GRT-0183).
set ndr_count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_count
  }
}
puts "Non-default rules taken off $ndr_count nets"

# layer adjustments
# Metal2 holds the cells' pin escapes and Metal3 the macros' pin escapes, so
# both are kept well below full. Detailed routing then converges far sooner.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route
# An overflow stops the stage with the congestion report and a map.
proc write_congestion_map {file_name} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 5} {
      lappend layers $layer
    }
  }
  set width [expr {[llength $xs] - 1}]
  set height [expr {[llength $ys] - 1}]
  set worst 0.0
  set pixels {}
  for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
    for {set column 0} {$column < $width} {incr column} {
      set capacity 0.0
      set usage 0.0
      foreach layer $layers {
        set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
        set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
      }
      set ratio [expr {$capacity > 0 ? $usage / $capacity : 0.0}]
      set worst [expr {max($worst, $ratio)}]
      # Shade from blue (empty) through green and yellow to red (full),
      # and white where the demand exceeds the capacity.
      if {$ratio > 1.0} {
        set color {255 255 255}
      } elseif {$ratio > 0.5} {
        set color [list [expr {int(255 * min(1.0, 4 * ($ratio - 0.5)))}] [expr {int(255 * min(1.0, 4 * (1.0 - $ratio)))}] 0]
      } else {
        set color [list 0 [expr {int(510 * $ratio)}] [expr {int(255 * (1.0 - 2 * $ratio))}]]
      }
      append pixels [binary format ccc {*}$color]
    }
  }
  set channel [open $file_name.ppm wb]
  puts -nonewline $channel "P6\n$width $height\n255\n"
  puts -nonewline $channel $pixels
  close $channel
  exec convert $file_name.ppm -scale 400% $file_name
  file delete $file_name.ppm
  puts [format "Congestion map: %s, %d x %d gcells, worst usage of Metal2 to Metal5 %.2f" $file_name $width $height $worst]
}

# End an incremental global route, and on GRT-0116 route the whole design
# globally again, which stops the stage if that too ends congested. The flag
# -allow_congestion is not used, because it hides whether an overflow is left.
proc end_incremental_route {report_file} {
  if {![catch {global_route -end_incremental -congestion_report_file $report_file} message]} {
    return 0
  }
  if {![string match *GRT-0116* $message]} {
    error $message
  }
  puts "Incremental global route ended congested ($message): routing every net globally again"
  global_route -congestion_iterations 50 -congestion_report_file $report_file -verbose
  return 1
}

pin_access
set failed [catch {
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_route_congestion.rpt -verbose
} message]
write_congestion_map $reports/5_route_congestion.png
if {$failed} {
  write_db $flow_dir/5_route_failed.odb
  error "global route: $message"
}
write_guides $flow_dir/5_route.guide
estimate_parasitics -global_routing

# constraints
# The port budgets refer to the register nearest the mean clock arrival,
# chosen while the constraints are read, so they are read once the wires
# of the clock tree have their global route estimate.
set ::clock_tree_built 1
read_constraints
puts "At global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# macro pin buffers
# Buffer an SRAM signal pin beside the macro, not at the driver, where its
# estimate here exceeds a fraction of its Liberty limit, because these limits
# are far below the cells' and global route reads low against sign-off.
# The legalizer must have run in this session before a buffer is inserted
# at a location, or the insertion stops on a floating-point exception.
global_route -start_incremental
detailed_placement
buffer_macro_pins 0.595 64.0 0.6 0.75

# repair at global route
# Repair holds transitions to 1 ns, well inside Liberty's 2.5 ns, because
# the slow edges that Liberty allows cost up to a nanosecond on a path once
# the wires are real. The 15% margins cover the maximum RC of sign-off.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 15 -cap_margin 15 -match_cell_footprint
detailed_placement
end_incremental_route $reports/5_route_congestion_repair.rpt

# Repair setup and hold once, with 0.3 ns of setup margin, because global
# route reads within 0.3 ns of the extracted slack on most endpoints. A round
# whose incremental route ends congested is followed by a second round on
# the fresh global route, whose figures differ from the repair's own.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  if {[worst_slack -max] >= 0.3 && [worst_slack -min] >= 0.05} {
    break
  }
  puts "Repair round $round"
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin 0.05 -match_cell_footprint
  global_route -start_incremental
  detailed_placement
  if {![end_incremental_route $reports/5_route_congestion_repair.rpt]} {
    break
  }
  estimate_parasitics -global_routing
  puts "Repair round $round ended in a fresh global route"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
# Add a hold-only pass when hold is missed after the round, because the
# incremental route of the repaired nets can undo part of the hold repair.
estimate_parasitics -global_routing
if {[worst_slack -min] < 0.0} {
  puts "Hold pass after the repair round"
  report_worst_slack -min -digits 3
  repair_timing -hold -hold_margin 0.05 -match_cell_footprint
  global_route -start_incremental
  detailed_placement
  end_incremental_route $reports/5_route_congestion_repair.rpt
}
estimate_parasitics -global_routing
puts "After repair at global route"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Stop before detailed routing unless timing is nearly met, because a
# detailed route takes most of an hour. The ECO rounds mend about a
# nanosecond of setup by sizing and repair hold on sign-off's extraction.
set setup_floor -1.0
set hold_floor -0.1
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  write_db $flow_dir/5_route_failed.odb
  error [format "timing at global route is %.3f ns setup, %.3f ns hold, beyond %.2f and %.2f" \
    $setup_slack $hold_slack $setup_floor $hold_floor]
}

# antenna repair
# The repair places its diodes in free sites and routes them into the
# guides, so nothing is legalized after it, which would leave moved pins
# outside their guides.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# detailed route
# CHEBBA_ROUTE_STOP=global ends the stage here, with the database written, to
# judge a change at global route without the hour of detailed routing.
write_db $flow_dir/5_route_global.odb
if {[info exists ::env(CHEBBA_ROUTE_STOP)] && $::env(CHEBBA_ROUTE_STOP) eq "global"} {
  puts "Stopped before detailed routing: $flow_dir/5_route_global.odb"
  exit
}
set route_options [list -output_drc $reports/5_route_drc.rpt -output_maze $flow_dir/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1]

# Detailed routing can stop after its first pass with DRT-0206, on nets
# whose guides miss a pin after the incremental routes. The router prints
# those nets to the stage log, which make writes through tee, so they are
# routed globally again and the router restarts.
set failed [catch {detailed_route {*}$route_options} message]
if {$failed} {
  after 2000
  set names {}
  if {[file exists $flow_dir/logs/5_route.log]} {
    set channel [open $flow_dir/logs/5_route.log]
    set unvisited [regexp -all -inline -line {^Error: (\S+) \d+ pins? not visited} [read $channel]]
    close $channel
    set names [lsort -unique [lmap {line name} $unvisited {set name}]]
  }
  if {![llength $names]} {
    error "detailed route: $message"
  }
  puts "Detailed route stopped on [llength $names] nets whose guides miss a pin: [join $names]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
}

# Repair the antennas that remain after detailed routing, and route again.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  check_placement
  global_connect
  detailed_route {*}$route_options
  incr round
}

# checks
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
check_antennas -report_file $reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_placed
check_supply_pins
report_design_area
write_db $flow_dir/5_route.odb

# timing from the routed wires
extract_corners $flow_dir/5_route.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
