# Chebba-PID flow setup and checks

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set flow_dir $::env(FLOW_DIR)
set min_routing_layer Metal2
set max_routing_layer Metal5
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set gate_master_name sg13g2_slgcp_1
set sdc_file [file normalize [file dirname [info script]]/../../constraints/chebba_pid_flow.sdc]

# physical views
proc read_physical {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

# timing views
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Find one instance of a master whose name matches a pattern.
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Return true for a spare cell. The flow's own steps edit the database
# directly, where do-not-touch does not bind them, so each leaves the spares
# alone by name.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Return a name for a new instance or net, based on a name and a number
# that is raised until the name is free.
proc free_name {kind base number} {
  set block [ord::get_db_block]
  while {[$block find$kind ${base}$number] ne "NULL"} {
    incr number
  }
  return ${base}$number
}

# Split a scan order into chains of equal length, within one flip-flop,
# moving the flip-flop after the reset synchronizer's pair in front of it
# where a chain would otherwise end on the first stage.
proc split_chains {order count sync_first} {
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend lengths [expr {[llength $order] / $count + ($chain < [llength $order] % $count)}]
  }
  set end -1
  foreach length $lengths {
    incr end $length
    if {[lindex $order $end] eq $sync_first} {
      set moved [lindex $order [expr {$end + 2}]]
      set order [lreplace $order [expr {$end + 2}] [expr {$end + 2}]]
      set order [linsert $order $end $moved]
    }
  }
  set chains {}
  set start 0
  foreach length $lengths {
    set names [lrange $order $start [expr {$start + $length - 1}]]
    if {[lindex $names end] eq $sync_first} {
      error "chain [llength $chains] ends on the reset synchronizer's first stage"
    }
    lappend chains $names
    incr start $length
  }
  return $chains
}

# Return the mean location of a list of loads, whose x and y stand at a
# given index of each load and the one after it.
proc centroid {loads {index 2}} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load $index]}]
    set y [expr {$y + [lindex $load $index+1]}]
  }
  return [list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]]
}

# Return the worst setup and hold slack at the enable pins of every clock
# gate, and the gates whose enable is not timed.
proc gating_slack {} {
  set setup 1e9
  set hold 1e9
  set untimed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::gate_master_name} {
      continue
    }
    set pin [get_pins "[$inst getName]/GATE"]
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {$late eq "" || $late eq "INF" || $early eq "" || $early eq "INF"} {
      lappend untimed [$inst getName]
      continue
    }
    set setup [expr {min($setup, $late)}]
    set hold [expr {min($hold, $early)}]
  }
  return [list $setup $hold $untimed]
}

# Stop if an enable of a clock gate is untimed or misses hold, and report
# the worst setup and hold slack of the gating check.
proc check_gating {} {
  lassign [gating_slack] setup hold untimed
  if {[llength $untimed]} {
    error "gating check: [llength $untimed] clock gates have an untimed enable, among them:\n[join [lrange $untimed 0 9] \n]"
  }
  puts [format "Gating check: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
  if {$hold < 0} {
    error [format "gating check: hold missed by %.3f ns" [expr {-$hold}]]
  }
}

# Read the constraints and stop at any STA warning raised while reading them,
# so that a name that matches nothing fails the stage.
proc read_constraints {} {
  global sdc_file
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_reported
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
  }
  set failed [catch {read_sdc $sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_reported ::sta::sta_warn
  if {$failed} {
    error "constraints: $message"
  }
  if {[llength $::sdc_warnings]} {
    error "constraints raised [llength $::sdc_warnings] warnings:\n[join $::sdc_warnings \n]"
  }
}

# Stop unless every macro lies inside the core, on the manufacturing grid and
# on whole sites, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set checked {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid} {
        lappend faults "$name is off the manufacturing grid"
        break
      }
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      lappend faults "$name is off the site grid"
    }
    foreach other $checked {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend checked $inst
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "Macros: [llength $checked] inside the core, on grid, without overlap"
}

# Stop unless every supply pin of every instance is on a supply net of its kind.
proc check_supply_pins {} {
  set faults {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      incr count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] unconnected supply pins, among them:\n[join [lrange $faults 0 19] \n]"
  }
  puts "Supply pins: all $count connected"
}

# Stop unless every instance is placed.
proc check_placed {} {
  set unplaced {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] instances are not placed, among them:\n[join [lrange $unplaced 0 19] \n]"
  }
  puts "Placement: every instance placed"
}

# Stop at any unconstrained timing endpoint. Scan inputs that nothing drives
# yet are left out, because the chains are stitched after placement.
proc check_unconstrained {} {
  set block [ord::get_db_block]
  set unconstrained {}
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach pin_name [lrange $finding 1 end] {
      if {[regexp {^(.*)/(SCD|SCE)$} $pin_name -> inst_name mterm_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst ne "NULL" && [[$inst findITerm $mterm_name] getNet] eq "NULL"} {
          continue
        }
      }
      lappend unconstrained $pin_name
    }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, among them:\n[join [lrange $unconstrained 0 19] \n]"
  }
  puts "Endpoints: none unconstrained"
}

# Put a buffer beside every signal pin of the SRAMs whose slow-corner edge
# (input) or load (output) exceeds a fraction of the macro's limit. The
# buffer drives an input pin, or takes an output pin's long wire.
proc buffer_macro_pins {slew_limit cap_limit slew_fraction cap_fraction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set slow [sta::find_scene slow]
  set clock_pins [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
  set inputs 0
  set outputs 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_masters} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      if {$pin_name in $clock_pins} {
        continue
      }
      set pin [get_pins $pin_name]
      if {[$iterm isOutputSignal]} {
        set value [expr {[sta::Net_capacitance [get_nets [$net getName]] $slow max] * 1e15}]
        set limit $cap_limit
        set fraction $cap_fraction
      } else {
        set value [get_property $pin slew_max]
        set limit $slew_limit
        set fraction $slew_fraction
      }
      if {$value <= $fraction * $limit} {
        continue
      }

      # Step off the macro edge nearest to the pin, into the first row.
      lassign [$iterm getAvgXY] found x y
      set step [expr {1.5 * $row_height}]
      set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set y [expr {[$box yMin] - $step}] }
        1 { set y [expr {[$box yMax] + $step}] }
        2 { set x [expr {[$box xMin] - $step}] }
        3 { set x [expr {[$box xMax] + $step}] }
      }
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      puts [format "macro pin %s: %.3f against %.3f" $pin_name $value $limit]
      if {[$iterm isOutputSignal]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
          -buffer_name macro_output_buffer -net_name macro_output_net
        incr outputs
      } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
          -buffer_name macro_input_buffer -net_name macro_input_net
        incr inputs
      }
    }
  }
  puts "Macro pin buffers: $inputs inputs, $outputs outputs"
}
