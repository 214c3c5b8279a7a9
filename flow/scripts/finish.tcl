# Chebba-PID finishing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] rc.tcl]

# database
read_db $flow_dir/5_eco2.odb
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# fill
# Plain fill cells only, because the decap cells break M1.b beside some of
# the kit's cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# placement and supply checks
check_placement -verbose
check_placed
check_macros
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Count the markers in the last report of the detailed router.
proc router_markers {file_name} {
  if {![file exists $file_name]} {
    error "router report $file_name does not exist"
  }
  set channel [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# routing checks
# The newest report of the routing stage and the ECO rounds counts, since a
# round with nothing to repair routes nothing.
set last_report $reports/5_route_drc.rpt
foreach round {5_eco 5_eco2} {
  if {[file exists $reports/${round}_drc.rpt] && [file mtime $reports/${round}_drc.rpt] > [file mtime $last_report]} {
    set last_report $reports/${round}_drc.rpt
  }
}
set markers [router_markers $last_report]
puts "Router markers: $markers"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set antenna_nets [check_antennas -report_file $reports/6_final_antennas.rpt]
puts "Antenna violations: $antenna_nets nets"

# views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $fill_cells $flow_dir/6_final.v

# stream
# KLayout finds the LEF files from the folder of the DEF, so the technology
# file names them relative to it. The SRAM views hold some bit-cell frames
# that are empty by design.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set sram_lefs [lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}]
set sram_gds [lmap master $sram_masters {string cat $sram_dir/gds/$master.gds}]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $flow_dir/6_final.lyt \
  --lef-files $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef {*}$sram_lefs \
  --reference-dir $flow_dir --map-files $platform_dir/sg13g2.map
set stream_log [exec klayout -zz -rd design_name=chebba_pid -rd in_def=$flow_dir/6_final.def \
  -rd in_files=[join [concat $platform_dir/gds/sg13g2_stdcell.gds $sram_gds] " "] \
  -rd seal_file= -rd out_file=$flow_dir/6_final.gds -rd tech_file=$flow_dir/6_final.lyt \
  -rd layer_map=$platform_dir/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
set stream_channel [open $flow_dir/logs/6_final_stream.log w]
puts $stream_channel $stream_log
close $stream_channel
foreach line [split $stream_log \n] {
  if {[string match {*ERROR*} $line]} {
    error "stream: $line"
  }
}
puts "GDS: $flow_dir/6_final.gds"

# timing from the routed wires
extract_corners $flow_dir/6_final.spef
# Read the constraints after the extraction, which the port budgets'
# reference register is chosen on.
set ::clock_tree_built 1
read_constraints
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_limits.rpt
puts [format "Liberty limits: %d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/6_final_hold.rpt
