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

# List the pins with a setup or hold check, and the outputs, that an input
# reaches through combinational arcs and through the flip-flops' clear arcs,
# which get_fanout does not follow.
proc cleared_endpoints {port_name} {
  set ends {}
  set seen {}
  set nets [list [get_nets $port_name]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ends $port
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[dict exists $seen [get_full_name $pin]]} continue
      dict set seen [get_full_name $pin] 1
      if {[lsearch -regexp [lmap edge [get_timing_edges -to $pin] {$edge role}] {^(setup|hold)$}] >= 0} {
        lappend ends $pin
      }
      foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] in {combinational "Reg Set/Clr"}} {
          set next [get_nets -quiet -of_objects [$edge to_pin]]
          if {$next ne "" && ![dict exists $seen net:[get_full_name $next]]} {
            dict set seen net:[get_full_name $next] 1
            lappend nets $next
          }
        }
      }
    }
  }
  return $ends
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
if {$mission} {
  # While clk runs, the chip asserts and releases rst_n from a register on
  # clk, so rst_n takes an input budget and keeps its hold check like any
  # clocked input. With clk stopped its assertion is free, and no edge then
  # samples what it clears.
  set_input_delay {*}$outside -max 1.0 [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
  # Trace the flip-flops' clear-to-output arcs, which the timer leaves out by
  # default, so that the assertion is timed through the synchronizer and the
  # reset tree to the pins whose values outlive the reset: the three ports
  # that the neighbours sample, every input of both table macros and the
  # enables of the configuration registers' clock gates.
  sta::set_preset_clr_arcs_enabled 1
  set reset_kept {}
  foreach object [concat [get_ports {trk_in_ready res_valid res_data*}] \
      [get_pins -of_objects [get_cells {u_lookup.u_llr_table.u_macro u_combiner.u_prob_table.u_macro}] -filter "direction == input"] \
      [get_pins {u_config.u_threshold_gate.u_cell*/GATE u_config.u_table_gate.u_cell*/GATE u_gain_array.gen_layer*.u_gain_gate.u_cell*/GATE}]] {
    dict set reset_kept [get_full_name $object] 1
  }
  set reset_cut [lmap pin [cleared_endpoints rst_n] {
    if {[dict exists $reset_kept [get_full_name $pin]]} continue
    set pin
  }]
  # Cut the assertion's paths to the other registers, clock gates and macros
  # that it reaches, because the reset clears or discards what they hold:
  # flip-flops with a clear stay cleared until the release, and the pipeline
  # registers, stage clock gates and charge buffer macros hold only data of
  # tracklets and packets that the reset discards. The kept pins above settle
  # before the next edge, at the values that stop every table write and
  # configuration load.
  set_false_path -from [get_ports rst_n] -to $reset_cut
  # Cut the paths on which the synchronizer's second stage falls at a clock
  # edge, because it never does while scan_en is low: out of the clear it is
  # high only when the first stage is (scripts/reset_proofs.sh proves this by
  # induction on the RTL). Its fall comes only from the clear, timed above.
  set_false_path -from [get_pins u_reset_sync.sync_out_q_reg/CLK] -fall_through [get_pins u_reset_sync.sync_out_q_reg/Q]
  if {$sdc_mode eq "flow"} {
    # The flow leaves test_mode free, while both signed-off modes hold it,
    # so a change of test_mode never travels the reset tree's clear arcs.
    set_false_path -from [get_ports test_mode] -to [cleared_endpoints test_mode]
    # rst_n reaches the reset tree directly only in scan shift, where it is
    # asynchronous and has no hold check, so only the synchronizer keeps one.
    set_false_path -hold -from [get_ports rst_n] -to [get_pins -hierarchical */RESET_B -filter "full_name !~ u_reset_sync.*"]
  }
} else {
  sta::set_preset_clr_arcs_enabled 0
  set reset_endpoints [bounded_endpoints [get_ports rst_n]]
  # rst_n is asynchronous to clk in scan shift, so bound it to one period instead of a port budget.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_endpoints
  # Skip hold on rst_n because it is asynchronous to clk in scan shift.
  set_false_path -hold -from [get_ports rst_n] -to $reset_endpoints
}
