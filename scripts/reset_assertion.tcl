# Chebba-PID reset assertion report
#
# Times the assertion of rst_n, at one corner with the mission constraints,
# to the pins whose values outlive the reset: the ports trk_in_ready,
# res_valid and res_data, the inputs of both table macros and the enables of
# the configuration registers' clock gates. The pins that the assertion
# reaches are found in the netlist, not by the timer: from rst_n through
# combinational cells and through each flip-flop's clear pin to its outputs,
# up to the pins that have a setup or hold check and to the output ports.
# Each reached pin of the three groups above must have a constrained path
# from rst_n for setup and for hold, with no negative slack, and every
# listed port must be reached. The other reached pins (registers, stage
# clock gates, buffer macros) are counted, with how many are timed.
#
# The report stops with "cannot run" on a missing file, an unreadable or
# scaled SPEF, a driven net without parasitics, an unknown corner or an SDC
# that does not read, and fails on a pin of the three groups that is not
# timed or has negative slack, or on a listed port that is not reached.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

set odb_file [setting CHEBBA_ODB $root/build/flow/6_final.odb]
# "placement" estimates the wires of a placed database instead of reading a SPEF.
set spef_file [setting CHEBBA_SPEF [file rootname $odb_file].spef]
set sdc_file [setting CHEBBA_SDC $root/constraints/chebba_pid_func.sdc]
set corner [setting CHEBBA_CORNER slow]
set report_file [setting CHEBBA_RESET_REPORT ""]

# ports and table macros that must be reached
set listed_ports {trk_in_ready res_valid res_data*}
set table_macros {u_lookup.u_llr_table.u_macro u_combiner.u_prob_table.u_macro}
set configuration_gates {u_config.u_threshold_gate.u_cell* u_config.u_table_gate.u_cell* u_gain_array.gen_layer*.u_gain_gate.u_cell*}

proc cannot_run {reason} {
  puts "reset assertion: cannot run: $reason"
  exit 1
}

# views of the corner; sign-off times typical with nominal parasitics
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_views [dict create \
  slow [list 1.12 $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
          $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib] \
  typ  [list 1.0 $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
          $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
          $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib] \
  fast [list 0.88 $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
          $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
          $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $corner_views $corner]} {
  cannot_run "unknown corner $corner (slow, typ or fast)"
}
set liberty_files [lrange [dict get $corner_views $corner] 1 end]
set inputs [concat [list $odb_file $sdc_file] $liberty_files]
if {$spef_file ne "placement"} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file exists $file]} {
    cannot_run "$file does not exist"
  }
}

# design, one corner in this session
puts "reading $odb_file"
read_db $odb_file
if {[ord::get_db_block] eq "NULL"} {
  cannot_run "$odb_file holds no block"
}
define_corners $corner
foreach file $liberty_files {
  read_liberty $file
}

# parasitics
source [file join $root flow scripts rc.tcl]
set scale [lindex [dict get $corner_views $corner] 0]
if {$spef_file eq "placement"} {
  # the flow's wire estimates, for this corner alone
  set ::rc_scale [dict create $corner $scale]
  set_corner_rc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  # The nominal SPEF is read through a copy whose capacitance unit carries
  # the corner's scale, as sign-off scales it.
  require_nominal_spef $spef_file
  set scratch [file join [setting TMPDIR /tmp] chebba_reset.[pid]]
  file mkdir $scratch
  set scaled_spef [file join $scratch [file tail $spef_file]]
  exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef_file > $scaled_spef
  set failed [catch {read_spef $scaled_spef} message]
  file delete -force $scratch
  if {$failed} {
    cannot_run "SPEF: $message"
  }
  check_annotation
  set parasitics "$spef_file, capacitance x$scale"
  set ::clock_tree_built 1
}

# constraints
puts "reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  cannot_run "SDC: $message"
}

# Find the pins that the assertion reaches, whatever the timer traces: from
# each net's loads through combinational arcs and clear or preset arcs. A pin
# with a setup or hold check, or an output port, ends the search there; a
# pin with neither (an antenna diode's) is counted apart.
set reset_port [get_ports -quiet rst_n]
if {$reset_port eq ""} {
  cannot_run "the design has no port rst_n"
}
set ends [dict create]
set unchecked 0
set seen [dict create]
set reset_bterm [[ord::get_db_block] findBTerm rst_n]
if {$reset_bterm eq "NULL" || [$reset_bterm getNet] eq "NULL"} {
  cannot_run "rst_n has no net in $odb_file"
}
set nets [list [get_nets [[$reset_bterm getNet] getName]]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    dict set ends [get_full_name $port] port
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set through {}
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in {combinational "Reg Set/Clr"}} {
        lappend through [$edge to_pin]
      }
    }
    set checked 0
    foreach edge [get_timing_edges -to $pin] {
      if {[$edge role] in {setup hold "clock gating setup" "clock gating hold"}} {
        set checked 1
      }
    }
    if {$checked} {
      dict set ends $name pin
    } elseif {![llength $through]} {
      incr unchecked
    }
    foreach out $through {
      set out_net [get_nets -quiet -of_objects $out]
      if {$out_net ne "" && ![dict exists $seen net:[get_full_name $out_net]]} {
        dict set seen net:[get_full_name $out_net] 1
        lappend nets $out_net
      }
    }
  }
}

# worst path from rst_n to each endpoint, for setup and for hold
foreach side {max min} {
  set slack_of($side) [dict create]
  foreach path [find_timing_paths -from $reset_port -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slack_of($side) $end] || $slack < [dict get $slack_of($side) $end]} {
      dict set slack_of($side) $end $slack
    }
  }
}

# sort the reached pins into the listed groups and the rest
proc group_of {name kind} {
  global listed_ports table_macros configuration_gates
  if {$kind eq "port"} {
    foreach pattern $listed_ports {
      if {[string match $pattern $name]} {
        return "listed ports"
      }
    }
    return "other ports"
  }
  set cell [get_cells -of_objects [get_pins $name]]
  if {[get_full_name $cell] in $table_macros} {
    return "table macros"
  }
  foreach pattern $configuration_gates {
    if {[string match $pattern [get_full_name $cell]]} {
      return "config gates"
    }
  }
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    return "other macros"
  }
  if {[string match *lgcp* [get_property $cell ref_name]]} {
    return "stage gates"
  }
  return registers
}

set groups {"listed ports" "table macros" "config gates" "other macros" "stage gates" registers "other ports"}
set kept_groups {"listed ports" "table macros" "config gates"}
foreach group $groups {
  set count($group) 0
  foreach side {max min} {
    set timed($group,$side) 0
    set worst($group,$side) ""
    set worst_pin($group,$side) ""
  }
}
set untimed [list]
set violated [list]
dict for {name kind} $ends {
  set group [group_of $name $kind]
  incr count($group)
  set kept [expr {$group in $kept_groups}]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set slack ""
    if {[dict exists $slack_of($side) $name]} {
      set slack [dict get $slack_of($side) $name]
      if {$slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e6} {
        set slack ""
      }
    }
    if {$slack eq ""} {
      if {$kept} {
        lappend untimed "$name ($check)"
      }
      continue
    }
    incr timed($group,$side)
    if {$slack < 0 && $kept} {
      lappend violated [format "%s %s %.3f" $name $check $slack]
    }
    if {$worst($group,$side) eq "" || $slack < $worst($group,$side)} {
      set worst($group,$side) $slack
      set worst_pin($group,$side) $name
    }
  }
}

# listed pins that the assertion must reach
set missing [list]
foreach pattern $listed_ports {
  foreach port [get_ports -quiet $pattern] {
    if {![dict exists $ends [get_full_name $port]]} {
      lappend missing [get_full_name $port]
    }
  }
}
set table_pins 0
foreach name $table_macros {
  set cells [get_cells -quiet $name]
  if {$cells eq ""} {
    cannot_run "the design has no table macro $name"
  }
  incr table_pins [llength [get_pins -of_objects $cells -filter "direction == input"]]
}

# report
set lines [list]
lappend lines "Chebba-PID reset assertion report, $corner corner, parasitics $parasitics"
lappend lines "database $odb_file"
lappend lines "constraints $sdc_file"
lappend lines "clear arcs traced by the timer: [sta::preset_clr_arcs_enabled]"
lappend lines ""
lappend lines [format "%-13s %5s %6s  %10s %-40s  %10s %-40s" group pins timed "setup (ns)" "worst pin" "hold (ns)" "worst pin"]
foreach group $groups {
  set cells [list [expr {min($timed($group,max), $timed($group,min))}]]
  foreach side {max min} {
    if {$worst($group,$side) eq ""} {
      lappend cells - -
    } else {
      lappend cells [format "%.3f" $worst($group,$side)] $worst_pin($group,$side)
    }
  }
  lappend lines [format "%-13s %5d %6s  %10s %-40s  %10s %-40s" $group $count($group) {*}$cells]
}
lappend lines ""
lappend lines "timed: pins with a constrained path from rst_n for both setup and hold; the sign-off constraints cut the groups below config gates"
lappend lines "table macro inputs: $count(table macros) of $table_pins reached (the others are tied or driven by registers without a clear)"
lappend lines "reached pins without a check (antenna diodes and the like): $unchecked"
set failed 0
if {[llength $missing]} {
  set failed 1
  lappend lines "FAIL: [llength $missing] listed ports not reached: [lrange $missing 0 9]"
}
foreach group {"table macros" "config gates"} {
  if {$count($group) == 0} {
    set failed 1
    lappend lines "FAIL: no pin of the $group reached"
  }
}
if {[llength $untimed]} {
  set failed 1
  lappend lines "FAIL: [llength $untimed] kept pins have no constrained path from rst_n:"
  foreach item [lrange [lsort $untimed] 0 19] {
    lappend lines "  $item"
  }
}
if {[llength $violated]} {
  set failed 1
  lappend lines "FAIL: [llength $violated] kept pins have negative slack:"
  foreach item [lrange [lsort -real -index 2 $violated] 0 19] {
    lappend lines "  $item"
  }
}
if {!$failed} {
  set kept_count [expr {$count(listed ports) + $count(table macros) + $count(config gates)}]
  lappend lines "PASS: the assertion of rst_n is timed and met at all $kept_count kept pins that it reaches"
}
write_report $lines $report_file
exit $failed
