# Chebba-PID hand-off views

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set view [setting CHEBBA_HANDOFF_VIEW ""]
set corner [setting CHEBBA_CORNER ""]
set mode [setting CHEBBA_MODE ""]
set odb_file [setting CHEBBA_ODB $root/build/flow/6_final.odb]
set gds_file [setting CHEBBA_GDS [file rootname $odb_file].gds]
set out_dir [setting CHEBBA_HANDOFF_DIR $root/build/handoff]
set design chebba_pid

source $root/flow/handoff/corners.tcl
set mode_files {
  func chebba_pid_func.sdc
  scan_shift chebba_pid_scan_shift.sdc
}

set scratch_spef ""

proc cannot_run {reason} {
  global view scratch_spef
  if {$scratch_spef ne ""} {
    file delete $scratch_spef
  }
  puts "handoff $view: cannot run: $reason"
  exit 1
}

# Check the request
if {$view ni {gds lef netlist liberty spef sdc}} {
  cannot_run "CHEBBA_HANDOFF_VIEW must be gds, lef, netlist, liberty, spef or sdc"
}
if {$view in {liberty spef} && ![dict exists $corner_views $corner]} {
  cannot_run "CHEBBA_CORNER must be one of [dict keys $corner_views]"
}
if {$view eq "sdc" && ![dict exists $mode_files $mode]} {
  cannot_run "CHEBBA_MODE must be one of [dict keys $mode_files]"
}
if {![file exists $odb_file]} {
  cannot_run "$odb_file does not exist"
}

# Read the database
puts "reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$odb_file holds no block"
}
set routed [has_routing $block]
if {$view in {gds spef} && !$routed} {
  cannot_run "$odb_file has no routed wires, so it has no [string toupper $view]"
}
file mkdir $out_dir

# Read a mode's constraints with the clock tree taken as built
proc read_mode {name {drivers 1}} {
  global root mode_files
  set ::clock_tree_built 1
  set file $root/constraints/[dict get $mode_files $name]
  if {!$drivers} {
    rename ::set_driving_cell ::set_driving_cell_skipped
    proc ::set_driving_cell {args} {
      puts "left out: the driving cell of [llength [lindex $args end]] inputs"
    }
  }
  if {[catch {read_sdc $file} message]} {
    cannot_run "SDC $file: $message"
  }
  if {!$drivers} {
    rename ::set_driving_cell {}
    rename ::set_driving_cell_skipped ::set_driving_cell
  }
  puts "constraints of the $name mode read from $file"
}

switch $view {
  gds {
    # copy the flow's stream
    if {![file exists $gds_file]} {
      cannot_run "$gds_file does not exist"
    }
    if {[file mtime $gds_file] < [file mtime $odb_file]} {
      cannot_run "$gds_file is older than $odb_file"
    }
    file copy -force $gds_file $out_dir/$design.gds
    file mtime $out_dir/$design.gds [clock seconds]
    set written [list $out_dir/$design.gds]
  }
  lef {
    write_abstract_lef $out_dir/$design.lef
    set written [list $out_dir/$design.lef]
  }
  netlist {
    write_verilog $out_dir/$design.v
    write_verilog -include_pwr_gnd $out_dir/$design.pg.v
    set written [list $out_dir/$design.v $out_dir/$design.pg.v]
  }
  liberty {
    # Write the timing model from this corner alone. With several corners
    # loaded, every view gets the slow corner's clock to output.
    read_corner $corner
    close [file tempfile scratch_spef /tmp/chebba_handoff.spef]
    corner_parasitics $corner $routed $scratch_spef
    # Leave out the input drivers, which write_timing_model would add to every
    # arc, and the derates, which the top applies to the block's arcs itself.
    read_mode func 0
    unset_timing_derate
    set file $out_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $file
    set written [list $file]
  }
  spef {
    read_corner $corner
    set file $out_dir/${design}_$corner.spef
    extract_corner $corner $file
    set written [list $file]
  }
  sdc {
    # Write the mode's constraints flat, with the port budgets resolved against
    # this layout's clock tree.
    read_corner slow
    close [file tempfile scratch_spef /tmp/chebba_handoff.spef]
    corner_parasitics slow $routed $scratch_spef
    read_mode $mode
    set file $out_dir/${design}_$mode.sdc
    write_sdc -no_timestamp $file
    # write_sdc leaves out the timer setting under which the mode times the
    # reset's assertion through the flip-flops' clear arcs, so add it.
    if {[sta::preset_clr_arcs_enabled]} {
      set stream [open $file a]
      puts $stream "# The assertion of rst_n is timed through the flip-flops' clear arcs."
      puts $stream "sta::set_preset_clr_arcs_enabled 1"
      close $stream
    }
    set written [list $file]
  }
}

# Check what was written
if {$scratch_spef ne ""} {
  file delete $scratch_spef
}
foreach file $written {
  if {![file exists $file] || [file size $file] == 0} {
    cannot_run "$file was not written"
  }
  puts [format "written %s (%d bytes)" $file [file size $file]]
}
exit 0
