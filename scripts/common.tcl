# Chebba-PID check script helpers

# Return an environment setting, or the default when it is unset or empty.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print the report lines and also write them to a file when one is named.
proc write_report {lines report_file} {
  set text [join $lines "\n"]
  puts $text
  if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set stream [open $report_file w]
    puts $stream $text
    close $stream
    puts "written to $report_file"
  }
}

# Liberty views of the slow corner: the cells and both SRAM masters
proc slow_liberty_files {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  return [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib]
}

# Read a database and the slow corner's Liberty views, and stop when a file
# is missing or the database holds no block. The calling script defines
# cannot_run.
proc read_design_views {odb_file} {
  foreach file [concat [list $odb_file] [slow_liberty_files]] {
    if {![file exists $file]} {
      cannot_run "$file does not exist"
    }
  }
  puts "reading $odb_file"
  read_db $odb_file
  foreach file [slow_liberty_files] {
    read_liberty $file
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    cannot_run "$odb_file holds no block"
  }
  return $block
}

# Return true for a buffer or inverter master, by its Liberty cell
proc is_repeater {master} {
  global repeater
  set name [$master getName]
  if {![info exists repeater($name)]} {
    set repeater($name) 0
    if {![$master isBlock]} {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set repeater($name) 1
      }
    }
  }
  return $repeater($name)
}

# Stop unless a SPEF has its nominal capacitance unit, which the corners
# scale. The calling script defines cannot_run.
proc require_nominal_spef {spef_file} {
  set stream [open $spef_file]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^\*C_UNIT +1 +PF *$} $head]} {
    cannot_run "$spef_file is not a nominal SPEF (no *C_UNIT 1 PF line)"
  }
}

# Stop unless the parasitics cover every driven net. The calling script
# defines cannot_run.
# The clock tree's dummy loads drive no net, so outputs without a net or
# without a load are passed over.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    cannot_run "no parasitic annotation summary:\n$text"
  }
  set block [ord::get_db_block]
  set missing [list]
  set section [lindex [regexp -inline {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $text] 1]
  foreach pin_name $section {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 $split-1]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name $split+1 end]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          continue
        }
      }
    }
    lappend missing $pin_name
  }
  if {[llength $missing] > 0 || $partial > 0} {
    cannot_run "[llength $missing] driven nets without parasitics and $partial partly without, among them [lrange $missing 0 4]"
  }
}

# Return true for a spare cell, which is known by its name alone
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Return the latest database of the flow after the clock tree, or the
# fallback when there is none
proc latest_odb {root fallback} {
  foreach stage {6_final 5_route 4_cts} {
    if {[file exists $root/build/flow/$stage.odb]} {
      return $root/build/flow/$stage.odb
    }
  }
  return $fallback
}

# Derive the floorplan regions from the four buffer macros of the column
# and the core box, in database units. The calling script defines
# cannot_run.
proc plan_regions {column core} {
  if {[llength $column] != 4} {
    cannot_run "found [llength $column] buffer macros, so the regions cannot be found"
  }
  lassign $core core_x0 core_y0 core_x1 core_y1
  set column [lsort -real -decreasing -index 1 $column]
  set column_x0 [tcl::mathfunc::min {*}[lmap box $column {lindex $box 0}]]
  set column_x1 [tcl::mathfunc::max {*}[lmap box $column {lindex $box 2}]]
  lassign $column top upper lower bottom
  set third [expr {($core_y1 - $core_y0) / 3}]
  return [list \
    "west strip" [list $core_x0 $core_y0 $column_x0 $core_y1] \
    "north lane channel" [list $column_x0 [lindex $upper 3] $column_x1 [lindex $top 1]] \
    "south lane channel" [list $column_x0 [lindex $bottom 3] $column_x1 [lindex $lower 1]] \
    "logic column north" [list $column_x1 [expr {$core_y1 - $third}] $core_x1 $core_y1] \
    "logic column middle" [list $column_x1 [expr {$core_y0 + $third}] $core_x1 [expr {$core_y1 - $third}]] \
    "logic column south" [list $column_x1 $core_y0 $core_x1 [expr {$core_y0 + $third}]]]
}

# Walk the clock network from the clk port through buffers, inverters and
# clock gates. Return the repeater count, the gate count and one entry a net
# in the order walked: the net, its driver kind (port, repeater or gate), its
# clock pins and its input loads. Return nothing when clk is on no net.
proc clock_tree {block} {
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return ""
  }
  set repeaters 0
  set gates 0
  set nets [list]
  set pending [list [list [$port getNet] port]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net driver_kind
    set pending [lrange $pending 1 end]
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set kind sink
      if {[is_repeater $master]} {
        set kind repeater
      } elseif {[string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set kind gate
      }
      if {$kind ne "repeater"} {
        incr sinks
      }
      if {$kind eq "sink" || [dict exists $seen [$inst getId]]} {
        continue
      }
      dict set seen [$inst getId] 1
      if {$kind eq "repeater"} {
        incr repeaters
      } else {
        incr gates
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $kind]
        }
      }
    }
    lappend nets [list $net $driver_kind $sinks $loads]
  }
  return [list $repeaters $gates $nets]
}
