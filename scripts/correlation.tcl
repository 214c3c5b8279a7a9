# Chebba-PID pre-route correlation

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]
set script_file [file normalize [info script]]

set flow_dir [file normalize [setting CHEBBA_FLOW $root/build/flow]]
set work_dir [file normalize [setting CHEBBA_CORRELATION_DIR $flow_dir/correlation]]
set csv_file [setting CHEBBA_CORRELATION_CSV $work_dir/correlation.csv]
set net_file [setting CHEBBA_CORRELATION_NETS $work_dir/correlation_nets.csv]
set endpoint_count [setting CHEBBA_CORRELATION_ENDPOINTS 100]
set path_count [setting CHEBBA_CORRELATION_PATHS 10]
set tolerance [setting CHEBBA_CORRELATION_TOLERANCE 0.1]
set threads [setting THREADS 3]
set part [setting CHEBBA_CORRELATION_PART ""]
set func_sdc_file $root/constraints/chebba_pid_func.sdc
set rc_file $root/flow/scripts/rc.tcl
set load_file $root/flow/scripts/load.tcl

proc cannot_run {reason} {
  puts "correlation: cannot run: $reason"
  exit 1
}

# Each part runs in a session of its own, since one session holds one database.
set parts {
  signoff {6_final.odb 6_final.spef}
  nominal {6_final.odb 6_final.spef}
  routed {5_route.odb 5_route.spef}
  global {5_route_global.odb {}}
}

# timing helpers

proc find_endpoint {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports $name]
}

# Return slack, startpoint arrival, endpoint arrival and required time of
# the worst setup path to an endpoint, and the nets that the path drives.
proc path_figures {path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set nets {}
  foreach point $points {
    set pin [get_property $point pin]
    if {$pin in {NULL {}}} {
      continue
    }
    set direction [get_property $pin direction]
    set driver [expr {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"}]
    if {!$driver} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {NULL {}}} {
      continue
    }
    set net [get_full_name $net]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set slack [get_property $path slack]
  set arrival [get_property $last arrival]
  return [list $slack [get_property $first arrival] $arrival [expr {$arrival + $slack}] $nets]
}

# Find the worst setup path to each named endpoint. Most are among the worst
# paths of the design, and the rest are asked for one at a time. An endpoint
# can end paths of two groups (a reset pin has data and recovery checks),
# so the path of least slack is kept.
proc endpoint_paths {names} {
  set found {}
  set count [expr {max(2000, 20 * [llength $names])}]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {$name ni $names} {
      continue
    }
    if {![dict exists $found $name] || [get_property $path slack] < [get_property [dict get $found $name] slack]} {
      dict set found $name $path
    }
  }
  foreach name $names {
    if {![dict exists $found $name]} {
      set paths [find_timing_paths -path_delay max -to [find_endpoint $name] -group_path_count 1]
      if {![llength $paths]} {
        error "no setup path ends at $name"
      }
      dict set found $name [lindex $paths 0]
    }
  }
  return $found
}

proc write_lines {file_name lines} {
  set stream [open $file_name w]
  puts $stream [join $lines \n]
  close $stream
}

proc read_lines {file_name} {
  set stream [open $file_name]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  return $lines
}

# Return the wire length of each layer that a report_wire_length lists.
proc layer_lengths {net_name kind} {
  utl::redirectStringBegin
  report_wire_length -net [get_nets $net_name] -$kind -verbose
  set text [utl::redirectStringEnd]
  set lengths {}
  foreach {match layer length} [regexp -all -inline {Layer (\S+): ([0-9.]+)um} $text] {
    if {$length > 0} {
      lappend lengths $layer $length
    }
  }
  return $lengths
}

# Read a SPEF's nominal copy into each corner, scaled as at sign-off. The
# scaled copies are written beside a link in the work folder, never beside
# the build's own SPEF.
proc read_signoff_spef {spef_file} {
  global work_dir
  set link $work_dir/[file tail $spef_file]
  file delete $link
  file link -symbolic $link $spef_file
  read_corner_spef $link
  foreach corner [dict keys $::rc_scale] {
    file delete [file rootname $link]_$corner.spef
  }
  file delete $link
}

# one part in its own session
if {$part ne ""} {
  set ::env(FLOW_DIR) $flow_dir
  source $load_file
  source $rc_file
  lassign [dict get $parts $part] odb_name spef_name
  puts "correlation $part: reading $flow_dir/$odb_name"
  read_db $flow_dir/$odb_name

  # parasitics
  switch $part {
    signoff -
    routed {
      read_signoff_spef $flow_dir/$spef_name
    }
    nominal {
      foreach corner {slow fast} {
        read_spef -corner $corner $flow_dir/$spef_name
      }
    }
    global {
      # Route again with the route stage's settings, because the guides
      # written there precede the repair and a guide file allows no estimate.
      set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-$max_routing_layer
      set_global_routing_layer_adjustment Metal2 0.65
      set_global_routing_layer_adjustment Metal3 0.5
      set_global_routing_layer_adjustment Metal4 0.15
      set_global_routing_layer_adjustment Metal5 0.15
      set_thread_count $threads
      puts "correlation global: global route"
      global_route -congestion_iterations 50
      source $platform_dir/setRC.tcl
      estimate_parasitics -global_routing -spef_file $work_dir/global_platform.spef
    }
  }
  set ::clock_tree_built 1
  read_sdc $func_sdc_file

  # endpoints
  set endpoint_file $work_dir/endpoints.txt
  if {$part eq "signoff"} {
    set paths [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
    set names {}
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      if {$name ni $names && [llength $names] < $endpoint_count} {
        lappend names $name
      }
    }
    write_lines $endpoint_file $names
  }
  set names [read_lines $endpoint_file]

  # slack at each endpoint for each set of wire values
  set rc_sets $part
  if {$part eq "global"} {
    set rc_sets {platform flow}
  }
  set rows {}
  set net_names {}
  foreach rc_set $rc_sets {
    if {$rc_set eq "flow"} {
      set_corner_rc
      estimate_parasitics -global_routing -spef_file $work_dir/global_flow.spef
    }
    puts "correlation $part: timing $rc_set"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    set paths [endpoint_paths $names]
    foreach name $names {
      lassign [path_figures [dict get $paths $name]] slack start arrival required nets
      set values [lmap value [list $slack $start $arrival $required] {format %.4f $value}]
      lappend rows [join [list endpoint $rc_set $name {*}$values] \t]
      if {$part eq "routed"} {
        lappend rows [join [list nets $name {*}$nets] \t]
        lappend net_names {*}$nets
      }
    }
  }

  # layers of the nets on the paths
  if {$part eq "global"} {
    foreach line [read_lines $work_dir/routed.tsv] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "nets"} {
        lappend net_names {*}[lrange $fields 2 end]
      }
    }
  }
  set kind [dict get {signoff {} nominal {} routed detailed_route global global_route} $part]
  if {$kind ne ""} {
    foreach net_name [lsort -unique $net_names] {
      set pin_count [llength [get_pins -quiet -of_objects [get_nets $net_name]]]
      lappend rows [join [list layers $net_name $pin_count {*}[layer_lengths $net_name $kind]] \t]
    }
  }
  write_lines $work_dir/$part.tsv $rows
  puts "correlation $part: done"
  exit 0
}

# inputs
foreach file [list $func_sdc_file $rc_file $load_file] {
  if {![file exists $file]} {
    cannot_run "$file does not exist"
  }
}
dict for {part_name files} $parts {
  foreach name $files {
    if {$name ne "" && ![file exists $flow_dir/$name]} {
      cannot_run "$flow_dir/$name does not exist"
    }
  }
}
foreach {name value} [list CHEBBA_CORRELATION_ENDPOINTS $endpoint_count CHEBBA_CORRELATION_PATHS $path_count] {
  if {![string is integer -strict $value] || $value < 1} {
    cannot_run "$name must be a positive count, not '$value'"
  }
}
if {$path_count > $endpoint_count} {
  cannot_run "CHEBBA_CORRELATION_PATHS exceeds CHEBBA_CORRELATION_ENDPOINTS"
}
file mkdir $work_dir
foreach part_name [dict keys $parts] {
  file delete $work_dir/$part_name.tsv
}

# Run the parts in order, since the first chooses the endpoints and the
# routed part names the nets.
dict for {part_name files} $parts {
  set log_file $work_dir/$part_name.log
  puts "correlation: running part $part_name, log $log_file"
  set started [clock seconds]
  set ::env(CHEBBA_CORRELATION_PART) $part_name
  set failed [catch {exec openroad -exit -no_init -threads $threads $script_file > $log_file 2>@1} message]
  unset ::env(CHEBBA_CORRELATION_PART)
  if {$failed || ![file exists $work_dir/$part_name.tsv]} {
    puts [exec tail -20 $log_file]
    cannot_run "part $part_name failed"
  }
  puts "correlation: part $part_name took [expr {[clock seconds] - $started}] s"
}

# Collect the figures
set slack {}
set figures {}
set path_nets {}
set layers {}
foreach part_name [dict keys $parts] {
  foreach line [read_lines $work_dir/$part_name.tsv] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      endpoint {
        lassign $fields - rc_set name value start arrival required
        dict set slack $name $rc_set $value
        dict set figures $name $rc_set [list $start $arrival $required]
      }
      nets {
        dict set path_nets [lindex $fields 1] [lrange $fields 2 end]
      }
      layers {
        dict set layers [lindex $fields 1] $part_name [lrange $fields 2 end]
      }
    }
  }
}
set endpoints [read_lines $work_dir/endpoints.txt]
set columns {signoff nominal routed platform flow}
foreach name $endpoints {
  foreach column $columns {
    if {![dict exists $slack $name $column]} {
      cannot_run "no $column slack for $name"
    }
  }
}

# Sum the capacitance (fF) and resistance (ohm) of chosen nets in a SPEF.
proc spef_totals {spef_file wanted scale} {
  set stream [open $spef_file]
  set names {}
  set totals {}
  set resistance_unit 1.0
  set net ""
  set section ""
  while {[gets $stream line] >= 0} {
    set words [split [string trim $line]]
    set key [lindex $words 0]
    if {$net ne "" && $section eq "*RES" && [llength $words] == 4} {
      lassign [dict get $totals $net] capacitance resistance
      dict set totals $net [list $capacitance [expr {$resistance + [lindex $words 3] * $resistance_unit}]]
      continue
    }
    switch -glob -- $key {
      *R_UNIT {
        set resistance_unit [expr {[lindex $words 1] * ([lindex $words 2] eq "KOHM" ? 1000.0 : 1.0)}]
      }
      *D_NET {
        set name [string map {\\ ""} [lindex $words 1]]
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        set net ""
        if {[dict exists $wanted $name]} {
          set net $name
          dict set totals $net [list [expr {[lindex $words 2] * 1000.0 * $scale}] 0.0]
        }
      }
      *CONN -
      *CAP -
      *RES {
        set section $key
      }
      *END {
        set net ""
      }
      {\*[0-9]*} {
        if {$net eq "" && [llength $words] == 2} {
          dict set names $key [string map {\\ ""} [lindex $words 1]]
        }
      }
    }
  }
  close $stream
  return $totals
}

# endpoint table
source $rc_file
set slow_scale [dict get $::rc_scale slow]
set rows [list "# Generated by scripts/correlation.tcl, slack in ns at slow in the func mode" \
  [join {rank endpoint signoff nominal routed global_platform global_flow platform_error flow_error} ,]]
set errors {platform {} flow {}}
set rank 0
foreach name $endpoints {
  incr rank
  set row [list $rank $name]
  foreach column $columns {
    lappend row [format %.3f [dict get $slack $name $column]]
  }
  foreach rc_set {platform flow} {
    set error [expr {[dict get $slack $name $rc_set] - [dict get $slack $name routed]}]
    dict lappend errors $rc_set $error
    lappend row [format %.3f $error]
  }
  lappend rows [join $row ,]
}
write_lines $csv_file $rows
puts "correlation: endpoint table written to $csv_file"

# net table for the worst paths after detailed routing
set routed_order [lsort -real -index 1 [lmap name $endpoints {list $name [dict get $slack $name routed]}]]
set worst_paths [lrange $routed_order 0 [expr {$path_count - 1}]]
set wanted {}
foreach entry $worst_paths {
  foreach net [dict get $path_nets [lindex $entry 0]] {
    dict set wanted [string map {\\ ""} $net] 1
  }
}
puts "correlation: reading the parasitics of [dict size $wanted] nets"
set extracted [spef_totals $flow_dir/5_route.spef $wanted $slow_scale]
set estimated_platform [spef_totals $work_dir/global_platform_slow.spef $wanted 1.0]
set estimated_flow [spef_totals $work_dir/global_flow_slow.spef $wanted 1.0]

proc layer_text {lengths} {
  set total 0.0
  set text {}
  foreach {layer length} $lengths {
    set total [expr {$total + $length}]
    lappend text "[string map {Metal M} $layer] [format %.0f $length]"
  }
  return [list [format %.1f $total] [join $text " "]]
}

set rows [list [join {path endpoint net pins global_length global_layers routed_length routed_layers \
  platform_c_ff flow_c_ff extracted_c_ff platform_r_ohm flow_r_ohm extracted_r_ohm} ,]]
set sums {platform_c 0.0 flow_c 0.0 extracted_c 0.0 platform_r 0.0 flow_r 0.0 extracted_r 0.0 global_length 0.0 routed_length 0.0}
set path_rank 0
foreach entry $worst_paths {
  incr path_rank
  set name [lindex $entry 0]
  foreach net [dict get $path_nets $name] {
    set key [string map {\\ ""} $net]
    foreach source {extracted estimated_platform estimated_flow} {
      if {![dict exists [set $source] $key]} {
        cannot_run "$key is missing from the $source parasitics"
      }
    }
    set pins [lindex [dict get $layers $net routed] 0]
    lassign [layer_text [lrange [dict get $layers $net global] 1 end]] global_length global_layers
    lassign [layer_text [lrange [dict get $layers $net routed] 1 end]] routed_length routed_layers
    lassign [dict get $estimated_platform $key] platform_c platform_r
    lassign [dict get $estimated_flow $key] flow_c flow_r
    lassign [dict get $extracted $key] extracted_c extracted_r
    foreach quantity {platform_c flow_c extracted_c platform_r flow_r extracted_r global_length routed_length} {
      dict set sums $quantity [expr {[dict get $sums $quantity] + [set $quantity]}]
    }
    lappend rows [join [list $path_rank $name $net $pins $global_length "$global_layers" $routed_length "$routed_layers" \
      [format %.2f $platform_c] [format %.2f $flow_c] [format %.2f $extracted_c] \
      [format %.1f $platform_r] [format %.1f $flow_r] [format %.1f $extracted_r]] ,]
  }
}
write_lines $net_file $rows
puts "correlation: net table written to $net_file"

# summary
proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set spread [expr {sqrt([tcl::mathop::+ {*}[lmap value $values {expr {($value - $mean) ** 2}}]] / $count)}]
  return [list $mean $spread [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set lines [list "Correlation of $flow_dir, [llength $endpoints] worst endpoints at slow, func mode"]
foreach column $columns {
  set values [lmap name $endpoints {dict get $slack $name $column}]
  lappend lines [format "  %-9s worst %7.3f ns" $column [tcl::mathfunc::min {*}$values]]
}
foreach rc_set {platform flow} {
  set values [dict get $errors $rc_set]
  lassign [statistics $values] mean spread low high
  set inside [llength [lmap value $values {expr {abs($value) <= $tolerance ? 1 : [continue]}}]]
  lappend lines [format "  global route with %-8s minus routed: mean %+.3f ns, deviation %.3f, from %+.3f to %+.3f, %d of %d within %.2f ns" \
    $rc_set $mean $spread $low $high $inside [llength $values] $tolerance]
}
lappend lines [format "  nets of the %d worst routed paths: extracted/estimated capacitance %.3f (platform), %.3f (flow); resistance %.3f (platform), %.3f (flow); routed/global length %.3f" \
  $path_count \
  [expr {[dict get $sums extracted_c] / [dict get $sums platform_c]}] [expr {[dict get $sums extracted_c] / [dict get $sums flow_c]}] \
  [expr {[dict get $sums extracted_r] / [dict get $sums platform_r]}] [expr {[dict get $sums extracted_r] / [dict get $sums flow_r]}] \
  [expr {[dict get $sums routed_length] / [dict get $sums global_length]}]]
write_report $lines $work_dir/correlation.rpt
