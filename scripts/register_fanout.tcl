# Chebba-PID register fanout

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

# latest database of the flow
set odb_file [setting CHEBBA_ODB [latest_odb $root $root/build/flow/3_place.odb]]
set limit [setting CHEBBA_FANOUT_LIMIT 24]
set shown [setting CHEBBA_FANOUT_SHOW 20]
set report_file [setting CHEBBA_FANOUT_REPORT ""]

# The reset synchronizer drives a buffered tree timed by recovery and removal.
set excluded_patterns {u_reset_sync.*}

proc cannot_run {reason} {
  puts "register fanout: cannot run: $reason"
  exit 1
}

# Read the design
if {![string is integer -strict $limit] || $limit < 0} {
  cannot_run "CHEBBA_FANOUT_LIMIT must be a count, not '$limit'"
}
set block [read_design_views $odb_file]

proc short_name {name} {
  return [string map {\\ ""} $name]
}

# Count the sinks of a net, following buffers and inverters to the first other pin
proc count_loads {net} {
  set loads 0
  set pending [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater [$inst getMaster]]} {
        incr loads
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {![dict exists $seen [$next getId]]} {
            dict set seen [$next getId] 1
            lappend pending $next
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  return $loads
}

# Count the loads of every flip-flop
# The spare flip-flops are left out by name, because their outputs are open
# until a fix connects them.
puts "tracing the flip-flop outputs"
set counts [list]
set excluded 0
set spares 0
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [short_name [$inst getName]]
  incr flops
  if {[is_spare $inst]} {
    incr spares
    continue
  }
  set skip 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [count_loads [$iterm getNet]]
    }
  }
  lappend counts [list $name $loads]
}
if {$flops == $spares} {
  cannot_run "the database has no flip-flop other than spares"
}
set counts [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $counts]]

# Group the registers over the limit by their bus name
set over [list]
foreach entry $counts {
  if {[lindex $entry 1] > $limit} {
    lappend over $entry
  }
}
foreach entry $over {
  regsub -all {\[[0-9]+\]} [lindex $entry 0] {[*]} bus
  dict lappend buses $bus [lindex $entry 1]
}

# Build the report
set lines [list]
lappend lines "Chebba-PID register fanout, loads counted through buffers and inverters"
lappend lines "database $odb_file"
lappend lines "$flops flip-flops, $excluded in the reset synchronizer left out, limit $limit loads"
lappend lines "spare flip-flops: $spares (by name spare_*), left out of the table"
lappend lines ""
if {$shown == 0} {
  set shown [llength $counts]
}
lappend lines [format "%-60s %6s" register loads]
foreach entry [lrange $counts 0 [expr {$shown - 1}]] {
  lappend lines [format "%-60s %6d" {*}$entry]
}
lappend lines ""
if {[llength $over] > 0} {
  lappend lines "registers over the limit by bus, to be cloned:"
  lappend lines [format "%-60s %6s %6s" bus bits "most"]
  foreach bus [lsort -dictionary [dict keys $buses]] {
    set values [dict get $buses $bus]
    lappend lines [format "%-60s %6d %6d" $bus [llength $values] [tcl::mathfunc::max {*}$values]]
  }
  lappend lines "FAIL: [llength $over] registers over $limit loads"
} else {
  lappend lines "PASS: no register over $limit loads"
}

write_report $lines $report_file
exit [expr {[llength $over] > 0}]
