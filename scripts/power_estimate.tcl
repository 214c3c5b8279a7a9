# Chebba-PID power estimate

# Estimates the power at the typical corner of a database from any stage,
# with the switching activity that sign-off's gate-level workload run wrote
# for an earlier build. Pins are annotated by name; a clock buffer or gate
# that the annotated build did not have takes the activity of the clock
# gate above it, and a new gate takes its enable's duty (1 when that is not
# annotated either). Wires come from the SPEF when one is named, otherwise
# from the placement estimate with the flow's typical layer values. The
# figures are an estimate to compare builds by, not sign-off's power.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

set odb_file [setting CHEBBA_ODB $root/build/flow/4_cts.odb]
set spef_file [setting CHEBBA_SPEF ""]
set activity_file [setting CHEBBA_ACTIVITY $root/build/signoff/chebba_pid/activity/activity.tcl]

proc cannot_run {reason} {
  puts "power estimate: cannot run: $reason"
  exit 1
}

# views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib]
foreach file [concat [list $odb_file $activity_file] $libraries] {
  if {![file exists $file]} {
    cannot_run "$file does not exist"
  }
}
foreach file $libraries {
  read_liberty $file
}
read_db $odb_file
set block [ord::get_db_block]

# parasitics
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    cannot_run "$spef_file does not exist"
  }
  read_spef $spef_file
} else {
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10 Metal2 2.53519E-03 1.521E-04 Metal3 1.54329E-03 1.647E-04
    Metal4 6.31424E-04 1.494E-04 Metal5 6.84051E-04 1.66E-04} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.1 * 1.73072E-04}]
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  estimate_parasitics -placement
}
create_clock -name clk -period 7.5 [get_ports clk]
set_propagated_clock [all_clocks]

# annotated activity
namespace eval ::so {}
source $activity_file
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  cannot_run "$activity_file sets no activity"
}
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  } else {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}

# Set an activity on a gated clock net and on the buffers below it.
proc carry_activity {net activity} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    sta::set_power_pin_activity [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] {*}$activity
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      sta::set_power_pin_activity [get_pins "[$inst getName]/X"] {*}$activity
      if {[$output getNet] ne "NULL"} {
        carry_activity [$output getNet] $activity
      }
    }
  }
}

# gated clocks
set clock_rate [expr {2.0 / 7.5e-9}]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set name [string map {\\ {} / .} [$inst getName]]
  if {[info exists ::so::activity($name.GCLK)]} {
    set activity $::so::activity($name.GCLK)
  } else {
    set duty 1.0
    if {[info exists ::so::activity($name.GATE)]} {
      set duty [lindex $::so::activity($name.GATE) 1]
    }
    set activity [list [expr {$clock_rate * $duty}] [expr {0.5 * $duty}]]
  }
  carry_activity [[$inst findITerm GCLK] getNet] $activity
  incr gates
}
puts "power estimate: $odb_file"
puts "annotated pins $annotated, not annotated $missing, gated clocks carried $gates"

# power by group
report_power
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    incr cells
  }
}
puts "standard cells without fill $cells"
