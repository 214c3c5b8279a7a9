# Chebba-PID timing ECO

source [file join [file dirname [info script]] load.tcl]

# database
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# timing from the routed wires
# The routing stage extracted its wires after writing them. Extraction in
# this session would alter the wires that the router is given again.
read_spef $flow_dir/5_route.spef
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

# repair on the extracted parasitics
# The margins cover the maximum RC of sign-off, which the nominal
# extraction here does not.
set before [instance_states]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15 -match_cell_footprint
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
detailed_placement

# Drop the wires of every net on a new, resized or moved cell, so that the
# router rebuilds them.
set touched {}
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
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

if {[dict size $touched] == 0} {
  puts "ECO: nothing to repair, the routed database is kept as it is"
} else {
  puts "ECO: [dict size $touched] nets to route again"
  global_connect

  # detailed route of the changed nets
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    check_placement
    global_connect
    detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
    incr round
  }
  puts "Router violations: [detailed_route_num_drvs]"
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  check_placed
  check_supply_pins
}

write_db $flow_dir/5_eco.odb

# timing after the ECO
# Extraction annotates the first corner only, so both corners read its SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_eco.spef
read_spef $flow_dir/5_eco.spef
puts [format "After the ECO: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_tns -max -digits 3
report_tns -min -digits 3
