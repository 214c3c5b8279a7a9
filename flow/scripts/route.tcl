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
# The tree builder gives the clock nets a non-default rule. In run r07b the
# incremental global route after the repair stopped on one of them with
# GRT-0183 (heap underflow during 3D maze routing) on
# u_buffer.stage_clk_clone13, a 30 um net from a clock-gate clone to its
# first buffer. The rules are taken off every net before global routing,
# so the clock is routed at the layers' own width and spacing.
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

# End an incremental global route. In run r07b the incremental route after
# the repair round (20 setup buffers, 103 resized cells and 28 hold buffers
# on a route without overflow) stopped with GRT-0116, congestion left. A
# trial of the same steps on r07b's database with -allow_congestion ended
# with no message, no marker and no gcell over capacity in the database's
# routing grid, so that flag hides whether an overflow is left. The error
# itself is taken instead: on GRT-0116 the whole design is routed globally
# again, which stops the stage if that too ends congested, and the caller
# repairs setup and hold on the new routes (a fresh route took hold from
# +0.05 to -0.459 ns in run r06a).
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
# The SRAM pins have Liberty limits far below the cells' (0.595 ns and 64 fF
# at the slow corner), and their nets can run around the macro column. A
# signal pin of the six SRAMs whose slow-corner estimate here exceeds a
# fraction of its limit gets a buffer beside it, which drives an input pin or
# takes an output pin's long wire. A buffer at the driver end leaves the
# wire's own delay on the pin (u_bank0_high/A_WEN went only from 0.854 to
# 0.785 ns that way).
# The fractions come from run r05b, global route against sign-off. Input
# edges grew by up to 1.52 times (A_WEN, 0.560 to 0.854 ns) and the fast
# corner is up to 8% tighter against its own limit, so inputs take 0.6.
# Output loads grew by up to 1.27 times (A_DOUT[54], 47 to 58 fF), so
# outputs take 0.75.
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

# Repair setup and hold once. Setup keeps a margin of 0.3 ns here. With
# the calibrated layer values, global route was within 0.3 ns of the
# extracted slack on 91 of run r05b's 100 worst endpoints. In run r06b two
# more rounds left the repair's own figures unchanged (setup -0.162, -0.250
# and -0.250 ns, hold -0.027 ns), while the incremental routes of the
# repaired nets took setup to -0.628 ns, where a fresh global route of the
# same database gave -0.31 ns. A round whose incremental route ends
# congested is followed by a second round on the fresh global route: in a
# trial on run r07b's database the fresh route read -0.888 ns setup and
# -0.115 ns hold, against -0.327 and +0.05 ns in the repair's own figures.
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
# The incremental route of the repaired nets can undo part of the hold
# repair: in run r08b the repair ended at -0.014 ns (RSZ-0064 on one scan
# input) and the route of the repaired nets left -0.069 ns on one endpoint.
# A hold-only pass follows whenever hold is missed after the round.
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
# detailed route takes most of an hour. The ECO rounds mend up to about a
# nanosecond of setup by sizing (r05b went from -0.729 to +0.191 ns on its
# own extraction), and repair hold at sign-off's extraction (r07c went from
# -0.034 ns extracted after routing to +0.048 ns). Hold stops the stage
# beyond -0.1 ns; the floor of -0.05 ns stopped run r08b on one endpoint at
# -0.069 ns.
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
# whose guides miss a pin after the incremental routes (two nets in run
# r06a). The router prints those nets to the stage log, which make writes
# through tee. They are routed globally again and the router restarts.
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
