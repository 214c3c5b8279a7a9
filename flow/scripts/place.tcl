# Chebba-PID placement

source [file join [file dirname [info script]] load.tcl]

# database
read_db $flow_dir/2_floorplan.odb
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
check_macros
check_unconstrained

# port buffers
buffer_ports

# spare cells
source [file join [file dirname [info script]] spares.tcl]

# global placement
# Timing-driven placement stays off, as in the scan flow that is known to work
# on this kit. The read registers below cover the paths that need it most.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

# Release the pass-through registers, which the floorplan held beside their
# pins, so that legalization may move them.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![is_spare $inst]} {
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

# clock gate cloning
# Clone the gates ahead of the registers, so that a register that drives the
# enables of many gate clones is split like any other.
source [file join [file dirname [info script]] gate_clone.tcl]

# register cloning
source [file join [file dirname [info script]] clone.tcl]

# shared tie cells
source [file join [file dirname [info script]] share_ties.tcl]

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Read the constraints again, because the reset's exceptions list register
# and clock-gate pins, and the clones made above need theirs.
read_constraints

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
check_register_loads $clone_limit

# timing summary
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.rpt

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
