# Chebba-PID clock report

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

# latest database with a clock tree
set odb_file [setting CHEBBA_ODB [latest_odb $root ""]]
set sdc_file [setting CHEBBA_SDC $root/constraints/chebba_pid_func.sdc]
set report_file [setting CHEBBA_CLOCK_REPORT ""]
set corner [setting CHEBBA_CLOCK_CORNER ""]
set threads [setting CHEBBA_THREADS 4]

source $root/flow/handoff/corners.tcl

set groups {flops "flip-flops" buffer "buffer macros" table "table macros" all "all registers"}

proc cannot_run {reason} {
  puts "clock report: cannot run: $reason"
  exit 1
}

proc short_name {name} {
  return [string map {\\ ""} $name]
}

# Read the design
if {$odb_file eq ""} {
  cannot_run "no database after the clock tree under $root/build/flow (4_cts, 5_route or 6_final)"
}
foreach file [list $odb_file $sdc_file] {
  if {![file exists $file]} {
    cannot_run "$file does not exist"
  }
}
if {$corner ne "" && ![dict exists $corner_views $corner]} {
  cannot_run "unknown corner '$corner', expected one of [dict keys $corner_views]"
}
if {$corner eq ""} {
  puts "reading $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$odb_file holds no block"
}

# Find the clock network and the most clock pins that one of its nets drives
proc clock_network {block} {
  set tree [clock_tree $block]
  if {$tree eq ""} {
    cannot_run "the database has no clk port on a net"
  }
  lassign $tree repeaters gates nets
  set widest_net ""
  set widest 0
  foreach entry $nets {
    lassign $entry net driver_kind sinks
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [short_name [$net getName]]
    }
  }
  return [list $repeaters $gates $widest $widest_net]
}

# Measure one corner in this session and print its rows
if {$corner ne ""} {
  read_corner $corner
  close [file tempfile spef_file /tmp/chebba_clock.spef]
  corner_parasitics $corner [has_routing $block] $spef_file
  file delete $spef_file
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    cannot_run "SDC: $message"
  }
  # Measure the tree itself, without the OCV derates of the SDC.
  unset_timing_derate

  set clocks [get_clocks -quiet clk]
  if {[llength $clocks] == 0} {
    cannot_run "the SDC defines no clock clk"
  }
  if {![get_property $clocks is_propagated]} {
    cannot_run "the SDC leaves clk ideal"
  }

  # Time the design once, so that every clock pin has its arrivals.
  report_worst_slack -max > /dev/null

  # Collect the rising-edge arrival at every register clock pin. The spare
  # flip-flops have their clock tied low, off the tree, so they are left out
  # by name.
  foreach group [dict keys $groups] {
    set arrivals($group) [list]
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_spare $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      RM_IHPSG13_1P_256x64_* {set group buffer}
      RM_IHPSG13_1P_256x16_* {set group table}
      default {set group flops}
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      cannot_run "no clock arrives at [short_name [get_full_name $pin]]"
    }
    set arrival [expr {[$path arrival] * 1e9}]
    lappend arrivals($group) $arrival
    lappend arrivals(all) $arrival
    set where($group,$arrival) [short_name [get_full_name $pin]]
    set where(all,$arrival) $where($group,$arrival)
  }
  foreach group [dict keys $groups] {
    set values [lsort -real $arrivals($group)]
    if {[llength $values] == 0} {
      cannot_run "no register clock pin in the group [dict get $groups $group]"
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "row %s %s %d %.4f %.4f %.4f %s %s" $corner $group [llength $values] $low $high $mean \
            $where($group,$low) $where($group,$high)]
  }
  exit 0
}

# Stop unless a clock tree has been built
# The library allows a fanout of 8, so no net of a built tree drives more
# than a few times that many clock pins.
set tree_fanout 32
read_liberty $platform/lib/[lindex [dict get $corner_views slow] 0].lib
lassign [clock_network $block] repeaters gates widest widest_net
puts "clock network: $repeaters buffers and inverters, $gates clock gates, at most $widest clock pins on one net ($widest_net)"
if {$repeaters == 0 || $widest > $tree_fanout} {
  cannot_run "no clock tree in $odb_file: the net $widest_net drives $widest clock pins, so clk can only be timed as an ideal clock"
}

# count the spare flip-flops
set spare_flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[is_spare [sta::sta_to_db_inst $cell]]} {
    incr spare_flops
  }
}

# utilization
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Measure each corner in a session of its own
foreach name [dict keys $corner_views] {
  puts "measuring the $name corner"
  set ::env(CHEBBA_CLOCK_CORNER) $name
  set ::env(CHEBBA_ODB) $odb_file
  set ::env(CHEBBA_SDC) $sdc_file
  set status [catch {exec openroad -no_init -exit -threads $threads [info script] 2>@1} output]
  set rows [regexp -all -inline -line {^row .*$} $output]
  if {$status || [llength $rows] != [dict size $groups]} {
    puts [join [lrange [split $output \n] end-15 end] \n]
    cannot_run "the $name corner did not measure"
  }
  foreach row $rows {
    lassign $row - row_corner group count low high mean early late
    set measured($row_corner,$group) [list $count $low $high $mean $early $late]
  }
}
unset ::env(CHEBBA_CLOCK_CORNER)

# Build the table
set lines [list]
lappend lines "Chebba-PID clock report, rising-edge arrival at the clock pins without OCV derates"
lappend lines "database $odb_file"
lappend lines "clock network: $repeaters buffers and inverters, $gates clock gates"
lappend lines "spare flip-flops: $spare_flops (by name spare_*), off the clock tree, left out of the arrival figures"
lappend lines ""
lappend lines [format "%-6s %-15s %6s %9s %9s %9s %9s" corner group pins "min (ns)" "max (ns)" "mean (ns)" "skew (ns)"]
foreach name [dict keys $corner_views] {
  foreach group [dict keys $groups] {
    lassign $measured($name,$group) count low high mean
    lappend lines [format "%-6s %-15s %6d %9.3f %9.3f %9.3f %9.3f" $name [dict get $groups $group] $count \
                     $low $high $mean [expr {$high - $low}]]
  }
}
lappend lines ""
foreach name [dict keys $corner_views] {
  lassign $measured($name,all) count low high mean early late
  lappend lines "$name earliest $early, latest $late"
}
lappend lines ""
lappend lines [format "standard cells %12.0f um2 (fill of %.0f um2 left out, spare cells of %.0f um2 included)" \
  $cell_area $fill_area $spare_area]
lappend lines [format "macros         %12.0f um2" $macro_area]
lappend lines [format "core           %12.0f um2" $core_area]
lappend lines [format "utilization    %12.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_report $lines $report_file
exit 0
