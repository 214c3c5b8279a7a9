# Chebba-PID timing ECO

source [file join [file dirname [info script]] load.tcl]

# database
# The ECO runs in rounds, each a stage of its own that reads the previous
# one's database and SPEF: 5_route to 5_eco, then 5_eco to 5_eco2. Repairs
# in a round see no wires on the nets that they create, so the second round
# mends what the first one's new wires moved.
set eco_in [expr {[info exists ::env(CHEBBA_ECO_IN)] ? $::env(CHEBBA_ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(CHEBBA_ECO_OUT)] ? $::env(CHEBBA_ECO_OUT) : "5_eco"}]
read_db $flow_dir/$eco_in.odb
source [file join [file dirname [info script]] rc.tcl]
set_corner_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# timing from the routed wires
# The routing stage extracted its wires after writing them. Extraction in
# this session would alter the wires that the router is given again.
read_corner_spef $flow_dir/$eco_in.spef

# constraints
# Read the constraints after the SPEF, because the port budgets refer to the
# register nearest the mean clock arrival, chosen while the file is read.
set ::clock_tree_built 1
read_constraints
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "Before the ECO: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_tns -max -digits 3
report_tns -min -digits 3

# Record where every instance stands and what it is, so that the nets of
# changed cells can be found after the repair.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $states
}

# scan enable tree
# Leave the scan_en tree alone, because sign-off holds it constant in both
# modes and a hold cell on it costs setup at every scan enable pin.
set scan_enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}
foreach net $scan_enable_nets {
  $net setDoNotTouch 1
}
puts "Scan enable tree: [llength $scan_enable_nets] nets left alone"

set before [instance_states]
global_route -start_incremental

# port registers near the mean arrival
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock
# arrival at slow. A clock gate's clone that the clock tree hangs on a late
# leaf, followed by a buffer for its slow edge, brought input registers 0.55
# ns after the mean once routed. Measured on the previous round's extracted
# wires, before this round changes any net: where a port register's clock
# comes over 0.4 ns after the mean of all registers, the clock pin at the top
# of its run of buffers (its clock gate's, or its own where no gate stands
# above it) moves up the ungated tree to the nearest earlier net that brings
# it within 0.25 ns of the mean, without passing 0.1 ns before it. The new
# net's driver must lie within 150 um and keep at most 8 loads. The nets that
# change are routed again below; until then the timer sees them without wires.
set port_limit 0.4
set port_target 0.25
set port_early -0.1
set dbu [$block getDbUnitsPerMicron]
set port_reach [expr {150 * $dbu}]

proc clock_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# The clock pin at the top of a register's run of buffers: the clock
# gate's, or the register's own where the run reaches a net of the ungated
# tree first.
proc clock_mover {register} {
  set iterm [$register findITerm CLK]
  set top $iterm
  for {set step 0} {$step < 100} {incr step} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $top
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match *gcp* $master_name]} {
      return [$inst findITerm CLK]
    }
    if {![string match sg13g2_buf_* $master_name]} {
      return $top
    }
    set iterm [$inst findITerm A]
  }
  error "clock mover: no top above [$register getName]"
}

set register_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]] && ![is_spare $inst]} {
    lappend register_arrivals [clock_pin_arrival [$inst findITerm CLK]]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

# port registers, as the late clocks step below finds them
proc port_register_names {} {
  set skipped [lmap pin [concat [get_property [all_clocks] sources] [get_ports -quiet {scan_* test_mode rst_n}]] {get_full_name $pin}]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $skipped ? [continue] : $port}}]
  set outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $skipped ? [continue] : $port}}]
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $names
}
set port_names [port_register_names]

# the latest port register under each mover
set movers [dict create]
set port_worst 0.0
foreach name [dict keys $port_names] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set late [expr {[clock_pin_arrival [$inst findITerm CLK]] - $mean_arrival}]
  set port_worst [expr {max($port_worst, $late)}]
  if {$late <= $port_limit} {
    continue
  }
  set mover [clock_mover $inst]
  set key "[[$mover getInst] getName]/[[$mover getMTerm] getName]"
  if {![dict exists $movers $key] || [lindex [dict get $movers $key] 1] < $late} {
    dict set movers $key [list $mover $late]
  }
}
set clock_moved {}
dict for {key entry} $movers {
  lassign $entry mover late
  set arrival [clock_pin_arrival $mover]
  lassign [$mover getAvgXY] found x y
  set net [$mover getNet]
  set best NULL
  for {set step 0} {$step < 100} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set pull [expr {$arrival - [clock_pin_arrival $source]}]
    if {$late - $pull < $port_early} {
      break
    }
    lassign [$source getAvgXY] found source_x source_y
    if {abs($source_x - $x) + abs($source_y - $y) > $port_reach || [llength [$net getITerms]] > 8} {
      continue
    }
    set best $net
    set best_pull $pull
    if {$late - $pull <= $port_target} {
      break
    }
  }
  if {$best eq "NULL"} {
    puts [format "port register clock: %s, %.3f ns late, no earlier net within reach" $key $late]
    continue
  }
  set old_net [$mover getNet]
  $mover disconnect
  $mover connect $best
  lappend clock_moved $old_net $best
  puts [format "port register clock: %s, %.3f ns late, moved from %s to %s, %.3f ns earlier" \
    $key $late [$old_net getName] [$best getName] $best_pull]
}
puts [format "Port registers: %d, latest %.3f ns after the mean of %.3f ns, %d clock pins moved up the tree" \
  [dict size $port_names] $port_worst $mean_arrival [expr {[llength $clock_moved] / 2}]]

# slow clock edges
# Give a leaf net that runs round the macro column a buffer among its slow
# registers. Only edges over 0.18 ns at slow are mended, because a tighter
# limit buffered many nets and made their registers late once routed.
set edge_limit 0.18
set dbu [$block getDbUnitsPerMicron]
set slow_sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {(![$master isSequential] && ![$master isBlock]) || [is_spare $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin_name ni {CLK A_CLK} || $net eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    if {[get_property $pin slew_max] > $edge_limit} {
      lassign [$iterm getAvgXY] found x y
      dict lappend slow_sinks [$net getName] [list $pin $x $y]
    }
  }
}
dict for {net_name sinks} $slow_sinks {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks] * $dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks] * $dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins [lmap sink $sinks {lindex $sink 0}] \
    -location [list $x $y] -buffer_name clock_repeater -net_name clock_repeater_net
}
puts "Clock edges: [dict size $slow_sinks] nets buffered beside their registers"

# late clocks
# Delay the clock of a register that misses setup while its output has 1 ns
# of slack or more, through a chain of its own with one sg13g2_buf_2 for
# every 0.1 ns that it lacks. Registers on port paths get none, because
# sign-off holds them within 0.5 ns of the mean arrival in mission mode.
set late_step 0.1
set late_margin 0.1
set late_output_floor 0.7
set late_sinks [dict create]
set late_ends [lmap path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max $late_margin -sort_by_slack] {
  get_full_name [get_property $path endpoint]
}]

set port_skipped 0
foreach name [lsort -unique $late_ends] {
  set pin [get_pins $name]
  if {![regexp {^(.*)/D$} $name -> inst_name]} {
    continue
  }
  set output [get_pins -quiet $inst_name/Q]
  if {$output eq "" || [get_property $output slack_max] < 1.0} {
    continue
  }
  if {[dict exists $port_names $inst_name]} {
    incr port_skipped
    continue
  }
  set clock_pin [[sta::sta_to_db_pin $pin] getInst]
  set clock_pin [$clock_pin findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clock_net [$clock_pin getNet]
  set clock_driver [$clock_net getFirstOutput]
  if {$clock_driver ne "NULL" && [string match late_clock_buffer* [[$clock_driver getInst] getName]]} {
    continue
  }
  set need [expr {max(3, int(ceil(($late_margin - [get_property $pin slack_max]) / $late_step - 1e-6)))}]
  set room [expr {int(floor(([get_property $output slack_max] - $late_output_floor) / $late_step + 1e-6))}]
  lassign [$clock_pin getAvgXY] found x y
  dict lappend late_sinks [$clock_net getName] [list $inst_name/CLK $x $y $need $room]
}
set late_count 0
set late_stages 0
dict for {net_name sinks} $late_sinks {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks] * $dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks] * $dbu)}]
  set loads [lmap sink [lsort -unique -index 0 $sinks] {get_pins [lindex $sink 0]}]
  set stages [expr {min([tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]], \
    [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 4}]])}]
  set chain [concat [lrepeat [expr {$stages - 1}] sg13g2_buf_2] sg13g2_buf_4]
  foreach master [lreverse $chain] {
    set buffer [insert_buffer -buffer_cell $master -net [get_nets $net_name] -load_pins $loads \
      -location [list $x $y] -buffer_name late_clock_buffer -net_name late_clock_net]
    set loads [get_pins [get_full_name $buffer]/A]
  }
  incr late_count [llength [lsort -unique -index 0 $sinks]]
  incr late_stages $stages
}
puts "Late clocks: $late_count registers on [dict size $late_sinks] leaf nets, $late_stages buffers; $port_skipped registers on port paths left out"

# port buffers
# The scan chains reach their input ports after placement, so those ports
# meet their first registers without the buffer that every other port has.
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master_name] && $master_name ne "sg13g2_antennanp"} {
      set bare 1
    }
  }
  if {$bare} {
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name input_buffer -net_name input_buffer_net
    incr port_count
  }
}
puts "Port buffers: $port_count inputs buffered"

# macro pin buffers
# As at global route, a signal pin of the six SRAMs whose slow-corner figure
# exceeds a fraction of its Liberty limit gets a buffer beside it. The
# parasitics here are sign-off's, so both fractions are 0.9. The fast corner
# is up to 8% tighter at the inputs, since its limit is 0.64 of the slow one
# and its edges are 0.67 to 0.69 of the slow ones, and the rest is left for
# the wires that the next round routes.
buffer_macro_pins 0.595 64.0 0.9 0.9

# slow edges
# Size up the driver of a net whose edge is over 1.2 ns at the nominal
# extraction, or buffer it where no larger size exists (xor gates, delay
# cells, flip-flops), so that no pin ends over sign-off's slew and
# capacitance limits at the slow corner.

# Return the next larger drive of a cell, or "" where there is none.
proc larger_master {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> stem size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster ${stem}_$bigger] ne "NULL"} {
      return ${stem}_$bigger
    }
  }
  return ""
}

# Size up, or buffer at the driver, every signal net whose edge at a load
# is slower than the limit.
proc slow_edge_repair {slew_limit dont_use} {
  set block [ord::get_db_block]
  set sized 0
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$net getName] eq "clk" || [is_spare $inst]} continue
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      lappend loads $pin
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $slew_limit} continue
    set bigger [larger_master [$master getName]]
    if {$bigger ne "" && $bigger ni $dont_use} {
      puts [format "slow edge %.3f ns on %s: %s %s -> %s" $worst [$net getName] [$inst getName] [$master getName] $bigger]
      replace_cell [$inst getName] $bigger
      incr sized
    } else {
      lassign [$driver getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      puts [format "slow edge %.3f ns on %s: buffered after %s %s" $worst [$net getName] [$inst getName] [$master getName]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name edge_buffer -net_name edge_buffer_net
      incr buffered
    }
  }
  puts "Slow edges: $sized drivers sized up, $buffered buffered"
}

slow_edge_repair 1.2 $dont_use_cells

# repair on the extracted parasitics
# Mend setup by sizing alone and run no electrical repair, because nets that
# a repair creates have no parasitics in this session. Hold keeps the margin
# of the repair at global route, since a larger one on sign-off's parasitics
# only adds delay cells.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint

# Legalize only the new and resized cells. Every other cell is locked, so
# that the clock tree and the routed neighbours keep their places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net on a new, resized or moved cell, so that the
# router rebuilds them.
set touched {}
foreach net $clock_moved {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt

if {[dict size $touched] == 0} {
  puts "ECO: nothing to repair, the routed database is kept as it is"
} else {
  puts "ECO: [dict size $touched] nets to route again"
  global_connect

  # detailed route of the changed nets
  detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    check_placement
    global_connect
    detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
    incr round
  }
  puts "Router violations: [detailed_route_num_drvs]"
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  check_placed
  check_supply_pins
}

foreach net $scan_enable_nets {
  $net setDoNotTouch 0
}
write_db $flow_dir/$eco_out.odb

# timing after the ECO
extract_corners $flow_dir/$eco_out.spef
puts [format "After the ECO: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_tns -max -digits 3
report_tns -min -digits 3
