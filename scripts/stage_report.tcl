# Chebba-PID stage report

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

set odb_file [setting CHEBBA_ODB $root/build/flow/3_place.odb]
set sdc_file [setting CHEBBA_SDC $root/constraints/chebba_pid_func.sdc]
set spef_file [setting CHEBBA_SPEF ""]
set report_file [setting CHEBBA_STAGE_REPORT ""]
set strict [setting CHEBBA_STRICT_STAGES 0]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty_files [slow_liberty_files]

# stages in pipeline order
set stages {in wr rd gs m1 m2 ac1 ac2 cl1 cl2 cl3 th1 th2 la lk cb pr rs cfg evt1 evt2 sync}

# macro inputs by the stage in which the macro samples them
set macro_stages {
  RM_IHPSG13_1P_256x64_c2_bm_bist * wr
  RM_IHPSG13_1P_256x16_c2_bm_bist *lookup* la
  RM_IHPSG13_1P_256x16_c2_bm_bist *llr* la
  RM_IHPSG13_1P_256x16_c2_bm_bist *combiner* cb
  RM_IHPSG13_1P_256x16_c2_bm_bist *prob* cb
}

proc cannot_run {reason} {
  puts "stage report: cannot run: $reason"
  exit 1
}

# Read the design and the slow corner
foreach file [concat [list $odb_file $sdc_file] $liberty_files] {
  if {![file exists $file]} {
    cannot_run "$file does not exist"
  }
}
puts "reading $odb_file"
read_db $odb_file
define_corners slow
foreach file $liberty_files {
  read_liberty $file
}
set block [ord::get_db_block]

# Read the constraints, with the clock propagated once the tree is built
proc read_constraints {tree_built} {
  global sdc_file
  set ::clock_tree_built $tree_built
  puts "reading $sdc_file"
  if {[catch {read_sdc $sdc_file} message]} {
    cannot_run "SDC: $message"
  }
}

# Find out how far the layout has come
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]] > 0} {
    set guided 1
  }
}

# Read or extract the parasitics as sign-off does
# Routed parasitics come before the constraints, because the port budgets
# take their reference pin from the clock arrivals in force when the SDC is
# read. The slow corner alone is kept from the flow's corner scales.
if {$spef_file ne "" || $routed} {
  source [file join $root flow scripts rc.tcl]
  set ::rc_scale [dict create slow [dict get $::rc_scale slow]]
  set scratch [file join [setting TMPDIR /tmp] chebba_stages.[pid]]
  file mkdir $scratch
}
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    cannot_run "$spef_file does not exist"
  }
  set parasitics "SPEF $spef_file"
  set stream [open $spef_file]
  set head [read $stream 4096]
  close $stream
  if {![regexp -line {^\*C_UNIT +(\S+) +PF *$} $head -> unit]} {
    cannot_run "$spef_file has no *C_UNIT line in PF"
  }
  # A nominal SPEF gets the slow scale, and one already at that scale is
  # read as it is.
  set scaled_spef [file join $scratch [file tail $spef_file]]
  if {$unit == 1} {
    file copy $spef_file $scaled_spef
    set failed [catch {read_corner_spef $scaled_spef} message]
  } elseif {$unit == [dict get $::rc_scale slow]} {
    set failed [catch {read_spef -corner slow $spef_file} message]
  } else {
    file delete -force $scratch
    cannot_run "$spef_file has capacitance unit $unit PF, neither nominal nor slow"
  }
  file delete -force $scratch
  if {$failed} {
    cannot_run "SPEF: $message"
  }
  check_annotation
  read_constraints 1
} elseif {$routed} {
  set parasitics "extracted from the routed wires, capacitance x[dict get $::rc_scale slow]"
  set failed [catch {extract_corners [file join $scratch stage_report.spef]} message]
  file delete -force $scratch
  if {$failed} {
    cannot_run "extraction: $message"
  }
  check_annotation
  read_constraints 1
} elseif {$guided} {
  read_constraints 0
  set parasitics "estimated from global routing"
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_constraints 0
  set parasitics "estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
puts "parasitics $parasitics"

# Find the worst path to every endpoint
puts "timing every endpoint"
if {[catch {
  set path_ends [find_timing_paths -path_delay max -group_path_count 10000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
} message]} {
  cannot_run "timer: $message"
}
if {[llength $path_ends] == 0} {
  cannot_run "the timer found no constrained endpoint"
}

proc short_name {name} {
  return [string map {\\ ""} $name]
}

# Sort each endpoint into its stage
foreach stage [concat $stages {outputs gates other}] {
  set count($stage) 0
  set tns($stage) 0.0
}
set skipped_scan 0
set skipped_exceptions 0
set other_names [list]
foreach path_end $path_ends {
  if {[$path_end is_path_delay]} {
    incr skipped_exceptions
    continue
  }
  set pin [$path_end pin]
  set stage other
  if {[$path_end is_output_delay]} {
    set stage outputs
  } elseif {[$path_end is_check] && [$path_end check_role] eq "setup"} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set master_name [$master getName]
    set inst_name [short_name [$inst getName]]
    if {[$master isBlock]} {
      foreach {macro pattern macro_stage} $macro_stages {
        if {$master_name eq $macro && [string match $pattern $inst_name]} {
          set stage $macro_stage
          break
        }
      }
    } elseif {[$pin port_name] in {SCD SCE}} {
      # Skip the scan pins, because mission mode holds scan_en low.
      incr skipped_scan
      continue
    } elseif {[string match *lgcp* $master_name]} {
      set stage gates
    } else {
      set leaf [lindex [split $inst_name ./] end]
      foreach candidate $stages {
        if {[string match ${candidate}_* $leaf]} {
          set stage $candidate
          break
        }
      }
    }
    if {$stage eq "other"} {
      regsub -all {\[[0-9]+\]} $inst_name/[$pin port_name] {[*]} bus_name
      lappend other_names $bus_name
    }
  } else {
    continue
  }
  set slack [get_property $path_end slack]
  incr count($stage)
  if {$slack < 0} {
    set tns($stage) [expr {$tns($stage) + $slack}]
  }
  if {![info exists worst($stage)] || $slack < $worst($stage)} {
    set worst($stage) $slack
    set start [short_name [get_full_name [get_property $path_end startpoint]]]
    set end [short_name [get_full_name $pin]]
    set worst_path($stage) "$start -> $end"
  }
}

# Build the table
set lines [list]
lappend lines "Chebba-PID stage report, slow corner, parasitics $parasitics"
lappend lines "database $odb_file"
lappend lines ""
lappend lines [format "%-8s %9s %10s %11s  %s" stage endpoints "wns (ns)" "tns (ns)" "worst path"]
set missing [list]
foreach stage [concat $stages {outputs gates other}] {
  if {$count($stage) == 0} {
    lappend lines [format "%-8s %9d %10s %11s  %s" $stage 0 - - -]
    if {$stage ni {gates other}} {
      lappend missing $stage
    }
  } else {
    lappend lines [format "%-8s %9d %10.3f %11.3f  %s" $stage $count($stage) \
                     $worst($stage) $tns($stage) $worst_path($stage)]
  }
}
lappend lines ""
lappend lines "$skipped_scan scan data and enable pins and $skipped_exceptions path-delay endpoints left out"
if {[llength $other_names] > 0} {
  lappend lines "endpoints in no stage:"
  foreach name [lsort -dictionary -unique $other_names] {
    lappend lines [format "  %-60s %5d" $name [llength [lsearch -all -exact $other_names $name]]]
  }
}

# Decide the result
set failed 0
if {[llength $missing] > 0} {
  lappend lines "FAIL: no endpoint in [join $missing {, }]"
  set failed 1
}
if {[llength $other_names] > 0 && $strict} {
  lappend lines "FAIL: [llength $other_names] endpoints in no stage"
  set failed 1
}
if {!$failed} {
  lappend lines "PASS: every planned stage has endpoints"
}

write_report $lines $report_file
exit $failed
