# Chebba-PID constraints common to every mode

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test straps
if {$sdc_mode eq "func"} {
  # Hold scan_en and test_mode low in mission mode, because the tester drives them only while scanning.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "scan_shift"} {
  # Hold test_mode high while shifting, because the tester keeps the reset bypass selected throughout.
  set_case_analysis 1 [get_ports test_mode]
}

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports res_*]

# budgets at the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# List what the inputs reach, without antenna diodes and without gate inputs
# where a mode's constant stops the path. The route stage places the diodes,
# and a diode pin has no check, so an exception bounded to it would reach a
# different set of pins after each routing. A stopped gate input is no valid
# endpoint for an exception.
proc bounded_endpoints {ports} {
  set diodes {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter "ref_name == sg13g2_antennanp"]] {
    dict set diodes [get_full_name $pin] 1
  }
  lmap pin [get_fanout -from $ports -endpoints_only -flat] {
    if {[dict exists $diodes [get_full_name $pin]]} continue
    if {"combinational" in [lmap edge [get_timing_edges -from $pin] {$edge role}]} continue
    set pin
  }
}

# Give ports their budget where the specification sets one for this mode,
# and bound them to one period where it sets none.
proc port_input {ports budget has_budget} {
  upvar 1 outside outside clk_period clk_period
  if {$has_budget} {
    set_input_delay {*}$outside -max $budget $ports
    set_input_delay {*}$outside -min 0.0 $ports
  } else {
    # These inputs carry nothing that this mode times, so one period keeps them bounded.
    set_max_delay $clk_period -from $ports -to [bounded_endpoints $ports]
  }
}
proc port_output {ports budget has_budget} {
  upvar 1 outside outside clk_period clk_period
  if {$has_budget} {
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0.0 $ports
  } else {
    # These outputs carry nothing that this mode times, so one period keeps them bounded.
    set_max_delay $clk_period -to $ports
  }
}
set mission [expr {$sdc_mode ne "scan_shift"}]

# tracklet input
port_input [get_ports trk_in_* -filter "direction == input"] 3.0 $mission
port_output [get_ports trk_in_ready] 3.0 $mission

# result
port_output [get_ports res_*] 3.75 $mission

# event-data pass-through
port_input [get_ports evt_in*] 3.4 $mission
port_output [get_ports evt_out*] 3.4 $mission

# test ports
# The flow times the scan ports at the tracklet budget, which is tighter than
# shifting needs, so that shift paths get hold repair in mission timing.
if {$sdc_mode eq "scan_shift"} {
  port_input [get_ports {scan_in* scan_en}] 10.0 1
  port_output [get_ports scan_out*] 10.0 1
} elseif {$sdc_mode eq "func"} {
  # Mission mode sets no budget on the scan ports, and they reach registers
  # only once the chains are stitched.
  set chain_inputs [get_ports scan_in*]
  set chain_outputs [get_ports scan_out*]
  if {[llength [get_fanout -from $chain_inputs -endpoints_only -flat]]} {
    port_input $chain_inputs 10.0 0
  }
  set chain_starts [get_fanin -to $chain_outputs -startpoints_only -flat]
  if {[lsearch -exact [lmap pin $chain_starts {get_property $pin direction}] input] >= 0} {
    port_output $chain_outputs 10.0 0
  }
} else {
  port_input [get_ports {scan_in* scan_en test_mode}] 3.0 1
  port_output [get_ports scan_out*] 3.0 1
}

# reset
set reset_endpoints [bounded_endpoints [get_ports rst_n]]
# rst_n is asynchronous to clk, so bound its assertion to one period instead of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_endpoints
# Skip hold on rst_n because its release reaches the flip-flops through the two-stage synchronizer.
set_false_path -hold -from [get_ports rst_n] -to $reset_endpoints
