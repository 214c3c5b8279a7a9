# Chebba-PID floorplan check

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts common.tcl]

set odb_file [setting CHEBBA_ODB $root/build/flow/3_place.odb]
set flow_dir [setting CHEBBA_FLOW_DIR $root/flow]
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set failures 0
proc report_rule {name ok figure} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $figure]
  } else {
    puts [format "FAIL  %-22s %s" $name $figure]
    incr ::failures
  }
}
proc report_skip {name reason} {
  puts [format "SKIP  %-22s %s" $name $reason]
}
proc detail {text} {
  puts "      $text"
}

# Read a setting from the flow make file, last assignment winning
proc make_setting {name} {
  set file $::flow_dir/config.mk
  if {![file exists $file]} {
    return ""
  }
  set value ""
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    regsub {#.*$} $line "" line
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  close $stream
  return $value
}

# Find the arguments of a command in the flow scripts, with the variables
# that some flow script sets to a plain value filled in.
proc script_arguments {command} {
  set texts [dict create]
  foreach file [lsort [glob -nocomplain $::flow_dir/scripts/*.tcl]] {
    set stream [open $file]
    dict set texts [file tail $file] [read $stream]
    close $stream
  }
  set all [join [dict values $texts] "\n"]
  dict for {name text} $texts {
    if {![regexp -line "^\\s*$command\\s+(.*)$" $text -> arguments]} continue
    set resolved [list]
    foreach word [regexp -all -inline {\S+} $arguments] {
      foreach {reference variable} [regexp -all -inline {\$\{?(\w+)\}?} $word] {
        if {[regexp -line "^\\s*set\\s+$variable\\s+(\[^\\s\$\\\[\]+)\\s*$" $all -> value]} {
          set word [string map [list $reference $value] $word]
        }
      }
      lappend resolved $word
    }
    return [list $name $resolved]
  }
  return ""
}

proc um {dbu} {
  return [expr {$dbu / double($::dbu_per_um)}]
}

proc leaf_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set start_file [setting CHEBBA_START_ODB [file join [file dirname $odb_file] 2_floorplan.odb]]
foreach file [list $odb_file $start_file] {
  if {![file exists $file]} {
    puts "FAIL  database               $file does not exist"
    exit 1
  }
}
puts "reading $odb_file"
read_db $odb_file
read_liberty $stdcell_lib
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances of a block into macros, cells and physical-only cells
proc sort_instances {block} {
  set macros [list]
  set cells [list]
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    } elseif {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
      incr physical
    } else {
      lappend cells $inst
    }
  }
  return [list $macros $cells $physical]
}
lassign [sort_instances $block] macros cells physical

# Sum the area of cells by kind; the total comes under the key "all"
proc cell_areas {cells} {
  set groups [dict create "scan flip-flops" {0 0.0} "clock gates" {0 0.0} "buffers and inverters" {0 0.0} \
    "delay cells" {0 0.0} "other logic" {0 0.0} "spare cells" {0 0.0}]
  set total 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set name [$master getName]
    if {[is_spare $inst]} {
      set group "spare cells"
    } elseif {[string match sg13g2_sdf* $name]} {
      set group "scan flip-flops"
    } elseif {[string match *lgcp* $name]} {
      set group "clock gates"
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
      set group "buffers and inverters"
    } elseif {[string match sg13g2_dlygate* $name]} {
      set group "delay cells"
    } else {
      set group "other logic"
    }
    lassign [dict get $groups $group] count sum
    dict set groups $group [list [incr count] [expr {$sum + $area}]]
    set total [expr {$total + $area}]
  }
  dict set groups all [list [llength $cells] $total]
  return $groups
}

# Check the starting utilization
# The plan takes the starting utilization on the netlist as it enters
# placement, after scan replacement: that is the floorplan database, which
# the place stage reads. The place stage then adds register and clock-gate
# clones and repair buffers; the placed utilization is printed beside it
# and has no target of its own.
puts "checking utilization"
set target_utilization 52.0
set utilization_margin 2.0
puts "reading $start_file"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]
lassign [sort_instances $start_block] start_macros start_cells start_physical
set start_groups [cell_areas $start_cells]
set placed_groups [cell_areas $cells]
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_cores [expr {[um [[$start_block getCoreArea] dx]] * [um [[$start_block getCoreArea] dy]]}]
if {abs($start_cores - $core_area) > 1.0} {
  puts [format "FAIL  database               the core of %s (%.0f um2) is not the placed core (%.0f um2)" \
    $start_file $start_cores $core_area]
  exit 1
}
set utilization [expr {100.0 * ([lindex [dict get $start_groups all] 1] + $macro_area) / $core_area}]
set placed_utilization [expr {100.0 * ([lindex [dict get $placed_groups all] 1] + $macro_area) / $core_area}]
report_rule utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.1f%% entering placement (plan %.0f +-%.0f points), %.1f%% placed with the spare cells" \
    $utilization $target_utilization $utilization_margin $placed_utilization]
detail [format "%-22s %-29s %s" "" "entering placement" "placed"]
dict for {group figures} $start_groups {
  if {$group eq "all"} continue
  detail [format "%-22s %6d cells %11.0f um2 %6d cells %11.0f um2" $group {*}$figures {*}[dict get $placed_groups $group]]
}
detail [format "%-22s %6d cells %11.0f um2" "macros" [llength $macros] $macro_area]
detail [format "%-22s %11.0f um2 (%.1f x %.1f um), %d physical-only cells left out" \
  "core" $core_area [um [$core dx]] [um [$core dy]] $physical]
lassign [dict get $placed_groups "spare cells"] spare_count spare_area
detail [format "spare cells: %d (by name spare_*), %.0f um2, counted in the placed utilization because they take row area" \
  $spare_count $spare_area]

# Check the die aspect
set target_aspect 1.6
set aspect_margin 0.02
set aspect [expr {double([$die dx]) / [$die dy]}]
report_rule "die aspect" [expr {abs($aspect - $target_aspect) <= $aspect_margin + 1e-9}] \
  [format "%.3f (%.1f x %.1f um, plan %.2f +-%.2f)" $aspect [um [$die dx]] [um [$die dy]] $target_aspect $aspect_margin]

# Name the macros by role
# Bank and half are read from the buffer macros' instance names, which the
# RTL gives as u_bank0_low, u_bank1_high and so on.
puts "checking macros"
set bank_pattern {bank_?([01])_?(low|high)}
set roles [dict create]
set tables [list]
set unnamed [list]
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  set name [leaf_name $inst]
  if {$master_name eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    lappend tables $inst
  } elseif {$master_name eq "RM_IHPSG13_1P_256x64_c2_bm_bist" \
            && [regexp -nocase $bank_pattern $name -> bank half]} {
    set role $bank[string tolower $half]
    if {[dict exists $roles $role]} {
      lappend unnamed $name
    } else {
      dict set roles $role $inst
    }
  } else {
    lappend unnamed $name
  }
}
set macros_found [expr {[dict size $roles] == 4 && [llength $tables] == 2 && [llength $unnamed] == 0}]
report_rule "macro set" $macros_found \
  "[dict size $roles] buffer macros named by bank, [llength $tables] tables, [llength $unnamed] unexpected"
foreach name $unnamed {
  detail "unexpected or duplicate macro $name"
}

# Check the orientation of every macro
set orientation {0low R0 1low MX 0high R0 1high MX table MX}
set wrong [list]
dict for {role inst} $roles {
  if {[$inst getOrient] ne [dict get $orientation $role]} {
    lappend wrong "[leaf_name $inst] [$inst getOrient], plan [dict get $orientation $role]"
  }
}
foreach inst $tables {
  if {[$inst getOrient] ne [dict get $orientation table]} {
    lappend wrong "[leaf_name $inst] [$inst getOrient], plan [dict get $orientation table]"
  }
}
report_rule "macro orientation" [expr {$macros_found && [llength $wrong] == 0}] \
  "[llength $wrong] of [llength $macros] macros off the plan"
foreach line $wrong {
  detail $line
}

# Check the macro column and the table positions
set column_order {0low 1low 0high 1high}
set edge_tolerance 1.0
if {$macros_found} {
  set problems [list]
  set column [lmap role $column_order {dict get $roles $role}]
  set column_x [[lindex $column 0] getBBox]
  foreach inst $column {
    if {abs([um [[$inst getBBox] xMin]] - [um [$column_x xMin]]) > $edge_tolerance} {
      lappend problems "[leaf_name $inst] is not in line with the column at x = [um [$column_x xMin]]"
    }
  }
  foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
    if {[[$upper getBBox] yMin] < [[$lower getBBox] yMax]} {
      lappend problems "[leaf_name $upper] is not north of [leaf_name $lower]"
    }
  }
  set north_gap [um [expr {[$core yMax] - [[[lindex $column 0] getBBox] yMax]}]]
  set south_gap [um [expr {[[[lindex $column end] getBBox] yMin] - [$core yMin]}]]
  if {abs($north_gap) > $edge_tolerance} {
    lappend problems "[leaf_name [lindex $column 0]] is $north_gap um from the north core edge"
  }
  if {abs($south_gap) > $edge_tolerance} {
    lappend problems "[leaf_name [lindex $column end]] is $south_gap um from the south core edge"
  }
  set column_east 0
  foreach inst $column {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
  foreach inst $tables {
    set box [$inst getBBox]
    set gap [um [expr {[$box yMin] - [$core yMin]}]]
    if {abs($gap) > $edge_tolerance} {
      lappend problems "[leaf_name $inst] is $gap um from the south core edge"
    }
    if {[$box xMin] < $column_east} {
      lappend problems "[leaf_name $inst] is not east of the macro column"
    }
  }
  report_rule "macro positions" [expr {[llength $problems] == 0}] \
    [format "column at x = %.2f um, west strip %.2f um, %d problems" \
      [um [$column_x xMin]] [um [expr {[$column_x xMin] - [$core xMin]}]] [llength $problems]]
  foreach line $problems {
    detail $line
  }
} else {
  report_rule "macro positions" 0 "macros not identified"
}

# Take the macro halo from the flow settings
puts "checking keep-outs"
set halo [make_setting MACRO_PLACE_HALO]
set halo_source config.mk
if {$halo eq ""} {
  lassign [script_arguments cut_rows] halo_source arguments
  set halo [list]
  foreach option {-halo_width_x -halo_width_y} {
    set position [lsearch -exact $arguments $option]
    if {$position >= 0} {
      lappend halo [lindex $arguments $position+1]
    }
  }
}
if {[llength $halo] == 1} {
  set halo [list $halo $halo]
}

# Check the rows and cells near each macro
if {[llength $macros] == 0} {
  report_rule "macro halo" 0 "no macros in the database"
} elseif {[llength $halo] != 2 || ![string is double [lindex $halo 0]] || ![string is double [lindex $halo 1]]} {
  report_rule "macro halo" 0 "no halo stated in the flow settings ($flow_dir)"
} else {
  lassign $halo halo_x halo_y
  set halo_x_dbu [expr {round($halo_x * $dbu_per_um)}]
  set halo_y_dbu [expr {round($halo_y * $dbu_per_um)}]
  set intruders [list]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x_dbu}]
    set y0 [expr {[$box yMin] - $halo_y_dbu}]
    set x1 [expr {[$box xMax] + $halo_x_dbu}]
    set y1 [expr {[$box yMax] + $halo_y_dbu}]
    set rows 0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
        incr rows
      }
    }
    set placed 0
    foreach cell $cells {
      if {![$cell isPlaced]} continue
      set cbox [$cell getBBox]
      if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
        incr placed
      }
    }
    if {$rows > 0 || $placed > 0} {
      lappend intruders "[leaf_name $inst]: $rows rows and $placed cells within the halo"
    }
  }
  report_rule "macro halo" [expr {[llength $intruders] == 0}] \
    "$halo_x x $halo_y um from $halo_source, [llength $intruders] macros with rows or cells inside"
  foreach line $intruders {
    detail $line
  }
}

# Check for a placement blockage along the pin edge of every macro, which
# faces south for R0 and north for MX.
set bare [list]
foreach inst $macros {
  set box [$inst getBBox]
  set pin_edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    set span [expr {min([$bbox xMax], [$box xMax]) - max([$bbox xMin], [$box xMin])}]
    if {([$bbox yMin] == $pin_edge || [$bbox yMax] == $pin_edge) && $span >= 0.9 * [$box getDX]} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend bare "[leaf_name $inst] ([$inst getOrient])"
  }
}
report_rule "macro pin blockage" [expr {[llength $macros] > 0 && [llength $bare] == 0}] \
  "[expr {[llength $macros] - [llength $bare]}] of [llength $macros] macros have a blockage along their pin edge"
foreach line $bare {
  detail "no blockage along the pins of $line"
}

# Check the pin sides
puts "checking pins"
set pin_sides {
  trk_in_* north
  clk north
  rst_n north
  res_* south
  scan_* south
  test_mode south
  evt_in* west
  evt_out* east
}
set misplaced [list]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set planned ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  set sides [list]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  if {$planned eq ""} {
    lappend misplaced "$name has no planned side"
  } elseif {$sides ne $planned} {
    lappend misplaced "$name on [expr {$sides eq "" ? "no edge" : [join $sides ,]}], plan $planned"
  }
}
report_rule "pin sides" [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
  "[llength $misplaced] of $signal_pins signal pins off their planned edge"
foreach line [lrange $misplaced 0 19] {
  detail $line
}
if {[llength $misplaced] > 20} {
  detail "and [expr {[llength $misplaced] - 20}] more"
}

# Check the layers of signal pins and wires
puts "checking routing layers"
set top_layers {TopMetal1 TopMetal2}
set high_pins [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $top_layers} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_nets [list]
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set layers [list]
  foreach guide [$net getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL"} {
        lappend layers [[$sbox getTechLayer] getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} continue
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer in $top_layers} {
      lappend high_nets "[$net getName] on $layer"
    }
  }
}
report_rule "signal layers" [expr {[llength $high_pins] == 0 && [llength $high_nets] == 0}] \
  "[llength $high_pins] pins and [llength $high_nets] nets on TopMetal1 or TopMetal2, $routed_nets nets with wires"
foreach name [lrange $high_pins 0 9] {
  detail "pin $name"
}
foreach line [lrange $high_nets 0 9] {
  detail "net $line"
}

# Compare the top routing layer
set max_signal_layer Metal5
set stated [list]
set level [$block getMaxRoutingLayer]
if {$level > 0} {
  lappend stated "database [[$tech findRoutingLayer $level] getName]"
}
set config_layer [make_setting MAX_ROUTING_LAYER]
if {$config_layer ne ""} {
  lappend stated "config.mk $config_layer"
}
lassign [script_arguments set_routing_layers] script arguments
set position [lsearch -exact $arguments -signal]
if {$position >= 0} {
  lappend stated "$script [lindex [split [lindex $arguments $position+1] -] end]"
}
set agree [expr {[llength $stated] > 0}]
foreach entry $stated {
  if {[lindex $entry end] ne $max_signal_layer} {
    set agree 0
  }
}
report_rule "top routing layer" $agree \
  "[expr {[llength $stated] ? [join $stated ", "] : "stated nowhere"}], plan $max_signal_layer"

# Check that every flip-flop is a scan flip-flop
puts "checking scan"
set scan_masters {sg13g2_sdfrbp* sg13g2_sdfbbp*}
set flops [list]
set plain [list]
set spare_flops 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  lappend flops $inst
  if {[is_spare $inst]} {
    incr spare_flops
  }
  set master_name [[$inst getMaster] getName]
  set scan 0
  foreach pattern $scan_masters {
    if {[string match $pattern $master_name]} {
      set scan 1
    }
  }
  if {!$scan} {
    lappend plain "[leaf_name $inst] ($master_name)"
  }
}
report_rule "scan flip-flops" [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
  "[expr {[llength $flops] - [llength $plain]}] of [llength $flops] flip-flops are scan flip-flops, $spare_flops of them spare"
foreach line [lrange $plain 0 9] {
  detail "not scan: $line"
}

# Follow the scan data pin of each flip-flop back to a flip-flop or a port,
# through buffers and inverters.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[info exists ::flop_index($inst)]} {
      return [list flop $inst]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst getFirstInput] getNet]
  }
  return {}
}

# Follow a chain end to its scan output
proc scan_sink {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  for {set depth 0} {[llength $nets] > 0 && $depth < 16} {incr depth} {
    set next [list]
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
          set output [$load getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set scan_chains 8
array set flop_index {}
foreach inst $flops {
  set flop_index($inst) 1
}
set successors [dict create]
set stitched 0
foreach inst $flops {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} continue
  set source [scan_source $scan_in]
  if {$source eq ""} continue
  incr stitched
  dict lappend successors [lindex $source 1] $inst
}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[dict exists $successors [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $chain_ports] == 0} {
  report_skip "scan chains" "no scan input port drives a flip-flop yet"
} else {
  set lengths [list]
  set problems [list]
  array set on_chain {}
  foreach port $chain_ports {
    set length 0
    set current $port
    while {[dict exists $successors $current]} {
      set next [dict get $successors $current]
      if {[llength $next] > 1} {
        set label [expr {[catch {$current getName} name] ? $current : $name}]
        lappend problems "$label feeds [llength $next] scan data pins"
      }
      set current [lindex $next 0]
      set on_chain($current) 1
      incr length
      if {$length > [llength $flops]} {
        lappend problems "loop after $port"
        break
      }
    }
    lappend lengths $length
    if {$length > 0 && [scan_sink $current] eq ""} {
      lappend problems "the chain from $port reaches no scan output port"
    }
  }

  # Leave the spare flip-flops out by name. Their scan pins are tied low,
  # so no chain reaches them.
  set off_chains [list]
  foreach inst $flops {
    if {![info exists on_chain($inst)] && ![is_spare $inst]} {
      lappend off_chains [leaf_name $inst]
    }
  }
  if {[llength $off_chains] > 0} {
    lappend problems "[llength $off_chains] flip-flops are on no chain, among them [lrange $off_chains 0 2]"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    lappend problems "chain lengths differ by $spread"
  }
  if {[llength $chain_ports] != $scan_chains} {
    lappend problems "[llength $chain_ports] chains, plan $scan_chains"
  }
  report_rule "scan chains" [expr {[llength $problems] == 0}] \
    "[llength $chain_ports] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
  foreach port $chain_ports length $lengths {
    detail "$port: $length flip-flops"
  }
  detail "spare flip-flops: $spare_flops (by name spare_*), left out of the chains"
  foreach line $problems {
    detail $line
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: all rules passed"
exit 0
