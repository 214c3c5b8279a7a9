# Chebba-PID interface report
#
# Worst setup slack at the slow corner and worst hold slack at the fast
# corner of each interface of the block, from the routed database and its
# nominal SPEF, with each corner's capacitance scaled as sign-off scales it.
# The figures go into the integration notes. The report stops with "cannot
# run" on a missing file, an unreadable SPEF, a driven net without
# parasitics, an interface that matches no port, or a port without a
# constrained path.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

set odb_file [setting CHEBBA_ODB $root/build/flow/6_final.odb]
set spef_file [setting CHEBBA_SPEF [file rootname $odb_file].spef]
set sdc_file [setting CHEBBA_SDC $root/constraints/chebba_pid_func.sdc]
set report_file [setting CHEBBA_INTERFACE_REPORT ""]

# interfaces: name, direction and port patterns
set interfaces {
  "trk_in_* in"  input  {trk_in_data* trk_in_valid trk_in_sop trk_in_last}
  "trk_in_ready" output {trk_in_ready}
  "res_*"        output {res_data* res_valid}
  "evt_in"       input  {evt_in*}
  "evt_out"      output {evt_out*}
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_views [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
          $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
          $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
          $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib]]

proc cannot_run {reason} {
  puts "interface report: cannot run: $reason"
  exit 1
}

foreach file [concat [list $odb_file $spef_file $sdc_file] {*}[dict values $corner_views]] {
  if {![file exists $file]} {
    cannot_run "$file does not exist"
  }
}

# design and corners
puts "reading $odb_file"
read_db $odb_file
define_corners slow fast
dict for {corner files} $corner_views {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# parasitics
# The nominal SPEF is read into each corner through a copy in a scratch
# folder whose capacitance unit carries that corner's scale.
source [file join $root flow scripts rc.tcl]
require_nominal_spef $spef_file
set scratch [file join [setting TMPDIR /tmp] chebba_interfaces.[pid]]
file mkdir $scratch
set scaled_spef [file join $scratch [file tail $spef_file]]
file copy $spef_file $scaled_spef
set failed [catch {read_corner_spef $scaled_spef} message]
file delete -force $scratch
if {$failed} {
  cannot_run "SPEF: $message"
}
check_annotation

# constraints, with the clock tree built
set ::clock_tree_built 1
puts "reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  cannot_run "SDC: $message"
}

# Return the worst slack over a list of ports and the port that has it.
proc worst_port {ports property} {
  set worst ""
  set worst_name ""
  foreach port $ports {
    set slack [get_property $port $property]
    if {$slack eq "" || $slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e6} {
      cannot_run "port [get_full_name $port] has no constrained path"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_name [get_full_name $port]
    }
  }
  return [list $worst $worst_name]
}

# table
# With both corners loaded, a port's setup slack is the worst over the
# corners' late paths and its hold slack the worst over their early paths;
# the slow corner gives the first and the fast corner the second here.
set lines [list]
lappend lines "Chebba-PID interface report, setup at slow and hold at fast, SPEF $spef_file"
lappend lines "database $odb_file"
lappend lines ""
lappend lines [format "%-14s %-6s %5s  %10s %-20s  %10s %-20s" interface dir ports "setup (ns)" "worst port" "hold (ns)" "worst port"]
foreach {name direction patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    cannot_run "interface $name matches no port ($patterns)"
  }
  foreach port $ports {
    if {[get_property $port direction] ne $direction} {
      cannot_run "port [get_full_name $port] of interface $name is not an $direction"
    }
  }
  lassign [worst_port $ports slack_max] setup setup_port
  lassign [worst_port $ports slack_min] hold hold_port
  lappend lines [format "%-14s %-6s %5d  %10.3f %-20s  %10.3f %-20s" $name $direction [llength $ports] \
    $setup $setup_port $hold $hold_port]
}
lappend lines ""
lappend lines "PASS: every interface timed"
write_report $lines $report_file
