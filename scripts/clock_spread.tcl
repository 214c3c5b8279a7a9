# Chebba-PID clock spread at global route
#
# Routes a clock-tree database globally with the route stage's layers and
# layer adjustments, and prints the rising-edge clock arrival at every
# register clock pin at the slow corner with the flow's estimate from the
# global route: the mean, the earliest and latest pins about it, the pins
# more than 0.4 ns from it, and the range of the ingress and event output
# registers, which face the ports. A tree branch that crosses a macro stack
# is routed round the end of the column, which the placement estimate at
# the clock tree stage does not see, so a change to the tree is judged here.
# The figures are an estimate, not sign-off's port skew: sign-off times
# the routed design with extracted parasitics and its own set of port
# registers.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

set odb_file [setting CHEBBA_ODB $root/build/flow/4_cts.odb]
set threads [setting CHEBBA_THREADS 4]
set shown [setting CHEBBA_SPREAD_SHOW 16]

proc cannot_run {reason} {
  puts "clock spread: cannot run: $reason"
  exit 1
}

if {![file exists $odb_file]} {
  cannot_run "$odb_file does not exist"
}
set ::env(FLOW_DIR) [file dirname $odb_file]
source $root/flow/scripts/load.tcl
read_db $odb_file
set ::clock_tree_built 1
read_constraints
source $root/flow/scripts/rc.tcl
set_corner_rc
set_thread_count $threads
set block [ord::get_db_block]

# the route stage's settings
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations 50} message]} {
  cannot_run "global route: $message"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3

# arrivals
set arrivals [list]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    cannot_run "no clock arrives at [get_full_name $pin]"
  }
  lappend arrivals [list [string map {\\ ""} [get_full_name $pin]] [expr {[$path arrival] * 1e9}]]
}
if {[llength $arrivals] == 0} {
  cannot_run "the database has no register clock pin"
}
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set sorted [lsort -real -index 1 $arrivals]
set beyond 0
foreach entry $arrivals {
  if {abs([lindex $entry 1] - $mean) > 0.4} {
    incr beyond
  }
}
puts "Chebba-PID clock spread at global route, slow corner, database $odb_file"
puts [format "clock pins %d, mean arrival %.3f ns, earliest %+.3f ns, latest %+.3f ns, %d pins beyond 0.4 ns of the mean" \
  [llength $arrivals] $mean [expr {[lindex $sorted 0 1] - $mean}] [expr {[lindex $sorted end 1] - $mean}] $beyond]
foreach {label pattern} {"ingress registers" {^u_ingress\.in_} "event output registers" {^evt1_}} {
  set values [list]
  foreach entry $arrivals {
    if {[regexp $pattern [lindex $entry 0]]} {
      lappend values [expr {[lindex $entry 1] - $mean}]
    }
  }
  if {[llength $values] == 0} {
    cannot_run "no $label found by $pattern"
  }
  set values [lsort -real $values]
  puts [format "%-24s %4d pins, %+.3f to %+.3f ns about the mean" $label [llength $values] [lindex $values 0] [lindex $values end]]
}
puts "latest pins:"
foreach entry [lrange [lreverse $sorted] 0 [expr {$shown - 1}]] {
  puts [format "  %-56s %+.3f ns" [lindex $entry 0] [expr {[lindex $entry 1] - $mean}]]
}
