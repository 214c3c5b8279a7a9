# Chebba-PID scan chain stitching

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_chain_count 8

# Follow a net back through buffers and clock gates to the input port that drives it.
proc scan_port_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

# Return a list of flip-flops in serpentine order. Bands of the given pitch
# are cut across one axis (1 for x, 2 for y) and walked along the other,
# turning at the end of each band.
proc scan_serpentine {points across pitch} {
  set along [expr {3 - $across}]
  set bands [dict create]
  foreach point $points {
    dict lappend bands [expr {int([lindex $point $across] / $pitch)}] $point
  }
  set order {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set walk [lsort -integer -index $along [dict get $bands $band]]
    if {!$forward} {
      set walk [lreverse $walk]
    }
    lappend order {*}$walk
    set forward [expr {!$forward}]
  }
  return $order
}

# scan flip-flops
set scan_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_spare $inst]} {
    continue
  }
  if {![string match sg13g2_sdfrbp* $master_name] && ![string match sg13g2_sdfbbp* $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan input"
  }
  lappend scan_flops $inst
}
if {[llength $scan_flops] < 2 * $scan_chain_count} {
  error "only [llength $scan_flops] scan flip-flops for $scan_chain_count chains"
}

# clock edges
# No lockup latch is needed between any two flip-flops. Every flip-flop
# captures on the rising edge of clk, either directly or behind an
# sg13g2_slgcp_1, whose gated clock rises with clk. This loop stops on any
# flip-flop that another clock or an inverted branch reaches.
foreach inst $scan_flops {
  set root [scan_port_source [[$inst findITerm CLK] getNet]]
  if {$root ne "clk"} {
    error "[$inst getName] is clocked from '$root', not through buffers and clock gates from clk"
  }
}

# Follow a net back through buffers to the top of its tree, stopping below
# the buffer that the port drives.
proc scan_tree_top {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} {
      return $net
    }
    set net $input
  }
}

# scan enable
# Take the top of the tree that feeds the clock gates' test enables, so that
# the flip-flops and the clock gates share one scan_en tree. Register cloning
# repairs the design before stitching and may already have buffered it.
set scan_enable_nets {}
foreach inst [$scan_block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set net [scan_tree_top $net]
    if {$net ni $scan_enable_nets} {
      lappend scan_enable_nets $net
    }
  }
}
if {[llength $scan_enable_nets] == 0} {
  set scan_enable_nets [list [[$scan_block findBTerm scan_en] getNet]]
}
if {[llength $scan_enable_nets] != 1} {
  error "the clock gates take their test enable from [llength $scan_enable_nets] nets, expected one"
}
set scan_enable_net [lindex $scan_enable_nets 0]
if {[scan_port_source $scan_enable_net] ne "scan_en"} {
  error "net [$scan_enable_net getName] is not driven from scan_en"
}

# reset synchronizer
# Its first stage must be followed on the chain by its second stage, so that
# the first stage drives nothing but the second, and never a scan output.
set sync_first [lsearch -all -inline -glob [lmap inst $scan_flops {$inst getName}] u_reset_sync.sync_meta_q*]
if {[llength $sync_first] != 1} {
  error "expected one flip-flop u_reset_sync.sync_meta_q*, found [llength $sync_first]"
}
set sync_first [$scan_block findInst [lindex $sync_first 0]]
set sync_first_net [[$sync_first findITerm Q] getNet]
set sync_second {}
foreach iterm [$sync_first_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] getName] ne [$sync_first getName]} {
    lappend sync_second [$iterm getInst]
  }
}
if {[llength $sync_second] != 1} {
  error "[$sync_first getName] feeds [llength $sync_second] flip-flops, expected its second stage alone"
}
set sync_second [lindex $sync_second 0]

# flip-flop centres
set scan_points {}
foreach inst $scan_flops {
  set box [$inst getBBox]
  lappend scan_points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# shortest serpentine
# Try bands of 2 to 20 rows' height across either axis and keep the order
# with the least Manhattan length between flip-flop centres.
set row_height [[[lindex [$scan_block getRows] 0] getSite] getHeight]
set scan_best_length -1
foreach across {1 2} {
  foreach rows {2 3 4 5 6 8 10 12 16 20} {
    set order [scan_serpentine $scan_points $across [expr {$rows * $row_height}]]
    set length 0
    set previous [lindex $order 0]
    foreach point [lrange $order 1 end] {
      incr length [expr {abs([lindex $point 1] - [lindex $previous 1]) + abs([lindex $point 2] - [lindex $previous 2])}]
      set previous $point
    }
    if {$scan_best_length < 0 || $length < $scan_best_length} {
      set scan_best_length $length
      set scan_best [list $across $rows]
      set scan_order [lmap point $order {lindex $point 0}]
    }
  }
}
lassign $scan_best across rows
puts [format "Scan order: serpentine in %.2f um bands walked along %s, %.1f mm between flip-flop centres" \
  [expr {double($rows * $row_height) / $scan_dbu}] [expr {$across == 1 ? "y" : "x"}] \
  [expr {$scan_best_length / 1000.0 / $scan_dbu}]]

# Place the synchronizer's second stage right after its first.
set scan_order [lsearch -all -inline -not -exact $scan_order $sync_second]
set position [lsearch -exact $scan_order $sync_first]
set scan_order [linsert $scan_order [expr {$position + 1}] $sync_second]

# chains of equal length
set scan_chains [split_chains $scan_order $scan_chain_count $sync_first]

# stitching
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set chain 0
foreach chain_flops $scan_chains {
  set in_bterm [$scan_block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$scan_block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # Connect scan data and scan enable along the chain.
  set previous_net [$in_bterm getNet]
  foreach inst $chain_flops {
    set data_pin [$inst findITerm SCD]
    set enable_pin [$inst findITerm SCE]
    if {[$data_pin getNet] ne "NULL" || [$enable_pin getNet] ne "NULL"} {
      error "[$inst getName] already has a scan connection"
    }
    $data_pin connect $previous_net
    $enable_pin connect $scan_enable_net
    set output_pin [$inst findITerm Q]
    set previous_net [$output_pin getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $scan_block "[$inst getName]_scan"]
      $output_pin connect $previous_net
    }
  }

  # Replace the tie cell on the scan output by a buffer beside the last
  # flip-flop, which keeps the long wire to the port off its functional net.
  set out_net [$out_bterm getNet]
  set ties [lmap iterm [$out_net getITerms] {$iterm getInst}]
  foreach tie $ties {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] shares its net with [$tie getName], which is no tie cell of its own"
    }
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  set last [lindex $chain_flops end]
  set buffer [odb::dbInst_create $scan_block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  incr chain
}

# chain report
# The wire estimate runs pin to pin, between flip-flops and from the scan
# ports to the chain ends.
set report_file [file join $flow_dir reports scan_chains.txt]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "# scan chains in shift order, from scan_in\[i\] to scan_out\[i\]"
puts "Scan chains"
puts [format "  %-5s %6s %9s %9s  %s" chain length "links um" "ports um" "first .. last"]
set chain 0
set links_total 0
set ports_total 0
foreach chain_flops $scan_chains {
  set names [lmap inst $chain_flops {string map {\\ {}} [$inst getName]}]
  lassign [[$scan_block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found port_x port_y
  lassign [[[lindex $chain_flops 0] findITerm SCD] getAvgXY] found x y
  set ports [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set links 0
  foreach inst [lrange $chain_flops 1 end] previous [lrange $chain_flops 0 end-1] {
    lassign [[$previous findITerm Q] getAvgXY] found x y
    lassign [[$inst findITerm SCD] getAvgXY] found next_x next_y
    incr links [expr {abs($next_x - $x) + abs($next_y - $y)}]
  }
  lassign [[[lindex $chain_flops end] findITerm Q] getAvgXY] found x y
  lassign [[$scan_block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found port_x port_y
  incr ports [expr {abs($x - $port_x) + abs($y - $port_y)}]
  incr links_total $links
  incr ports_total $ports
  puts [format "  %-5d %6d %9.0f %9.0f  %s .. %s" $chain [llength $chain_flops] \
    [expr {double($links) / $scan_dbu}] [expr {double($ports) / $scan_dbu}] [lindex $names 0] [lindex $names end]]
  puts $channel "chain $chain [llength $chain_flops]"
  puts $channel [join $names \n]
  incr chain
}
close $channel
puts [format "  %d flip-flops, %.1f mm between flip-flops and %.1f mm to the ports, listed in %s" \
  [llength $scan_order] [expr {$links_total / 1000.0 / $scan_dbu}] [expr {$ports_total / 1000.0 / $scan_dbu}] $report_file]
