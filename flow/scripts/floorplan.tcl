# Chebba-PID floorplan

source [file join [file dirname [info script]] load.tcl]

# Place a macro with its lower-left corner at x y (um) and check where it landed.
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0} {
    error "[$inst getName] landed at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}], not $x $y"
  }
  puts [format "  %-40s %-3s x %9.3f .. %9.3f  y %8.3f .. %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Snap a length to a pitch, upwards or downwards.
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Return the names of the ports that match a pattern.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# netlist
read_physical
read_verilog $flow_dir/1_synth.v
link_design chebba_pid
read_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tie cells
# Give every tie load its own tie cell, as the stock flow does before any
# buffer is removed.
set cell_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $cell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $cell_library/sg13g2_tiehi/L_HI

# synthesis buffers
# ABC leaves buffer trees that placement-aware repair rebuilds better.
remove_buffers

# scan replacement
# Replace the flip-flops now, because scan_replace crashes on IHP once the
# power grid exists. The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# cell area after scan replacement
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr flop_count
    }
  }
}

# core and die
# The core holds the cells and macros at a starting utilization of 52%, and
# the die is 1.6 times as wide as high. The core margins keep the core on the
# site grid (0.48 um) in x and on the row grid (3.78 um) in y, both of which
# also lie on the routing tracks.
set utilization 0.52
set aspect 1.6
set margin_x 10.08
set margin_y 11.34
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set derived_pairs [expr {round($core_height / (2 * $row_height))}]

# Hold the outline of the RTL freeze, 144 pairs of rows, for later RTL
# changes, so that the block keeps its outline and pins. The outline that
# this netlist would give is printed beside it.
set frozen_pairs 144
set core_height [expr {$frozen_pairs * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [snap_down [expr {$aspect * $die_height}] $site_width]
set core_width [expr {$die_width - 2 * $margin_x}]
set derived_height [expr {$derived_pairs * 2 * $row_height + 2 * $margin_y}]
set derived_width [snap_down [expr {$aspect * $derived_height}] $site_width]
puts "Floorplan derivation"
puts [format "  standard cells          %8d  %12.1f um2  (%d scan flip-flops)" $cell_count $cell_area $flop_count]
puts [format "  macros                  %8d  %12.1f um2" $macro_count $macro_area]
puts [format "  core at %.0f%%                    %12.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  die at %.0f%%              %9.2f x %8.2f um  (%d pairs of rows)" [expr {100 * $utilization}] $derived_width $derived_height $derived_pairs]
puts [format "  core, frozen            %9.2f x %8.2f um  (%d pairs of rows)" $core_width $core_height $frozen_pairs]
puts [format "  die, frozen             %9.2f x %8.2f um  (aspect %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization             %8.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks
# Vertical layers follow the site pitch and horizontal layers the row pitch,
# so that cell pins sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro column
# Each lane channel pairs the early and late macro of one bin group, with
# their pins facing into it. Bank 0 low is flush with the north core edge and
# bank 1 high with the south one. Bank 1 low and bank 0 high sit back to back
# on the middle row boundary, so both channels get what the core height leaves.
# The west strip of 40.32 um (84 sites) holds the event bus's first stage.
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set west_strip 40.32
set sram_wide RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_table RM_IHPSG13_1P_256x16_c2_bm_bist
set bank0_low [find_macro $sram_wide *bank0_low*]
set bank0_high [find_macro $sram_wide *bank0_high*]
set bank1_low [find_macro $sram_wide *bank1_low*]
set bank1_high [find_macro $sram_wide *bank1_high*]
set wide_width [expr {[[$bank0_low getMaster] getWidth] / double($dbu)}]
set wide_height [expr {[[$bank0_low getMaster] getHeight] / double($dbu)}]
set column_left [expr {$core_left + $west_strip}]
set column_right [expr {$column_left + $wide_width}]
set middle [expr {$core_bottom + [snap_down [expr {$core_height / 2}] $row_height]}]
puts "Macro placement"
place_macro_at $bank0_low $column_left [expr {$core_top - $wide_height}] R0
place_macro_at $bank1_low $column_left $middle MX
place_macro_at $bank0_high $column_left [expr {$middle - $wide_height}] R0
place_macro_at $bank1_high $column_left $core_bottom MX
set north_channel [expr {$core_top - $wide_height - $middle - $wide_height}]
set south_channel [expr {$middle - $wide_height - $core_bottom - $wide_height}]
puts [format "  lane channels: north %.2f um, south %.2f um high" $north_channel $south_channel]

# table macros
# Both tables stand on the south core edge with their pins facing north. The
# result and test pins leave between them, so the table gap is centred in the
# logic column and is wide enough for those pins and their registers.
set keepout_side 4.8
set logic_left [expr {$column_right + $keepout_side}]
set lookup_table [find_macro $sram_table *u_lookup*]
set probability_table [find_macro $sram_table *u_combiner*]
set table_width [expr {[[$lookup_table getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[$lookup_table getMaster] getHeight] / double($dbu)}]
set table_gap 120.0
set logic_centre [expr {($logic_left + $core_right) / 2}]
set lookup_left [expr {$core_left + [snap_down [expr {$logic_centre - $table_gap / 2 - $table_width - $core_left}] $site_width]}]
set probability_left [expr {$core_left + [snap_up [expr {$logic_centre + $table_gap / 2 - $core_left}] $site_width]}]
place_macro_at $lookup_table $lookup_left $core_bottom MX
place_macro_at $probability_table $probability_left $core_bottom MX

# pins
# Tracklets, clock and reset enter on the north edge above the logic column,
# results and test ports leave on the south edge between the tables, and the
# event bus crosses from west to east. Each group is spread evenly over its
# stretch of edge, in bit order and on the tracks of its layer.
proc spread_pins {names edge low high} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name [lsort -dictionary $names] {
    set position [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "top" || $edge eq "bottom"} {
      set x [expr {round($position / 0.48) * 0.48}]
      set y [expr {$edge eq "top" ? [$die yMax] / double($dbu) - 0.4 : 0.4}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.20 0.80}
    } else {
      set x [expr {$edge eq "right" ? [$die xMax] / double($dbu) - 0.4 : 0.4}]
      set y [expr {round($position / 0.42) * 0.42}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.80 0.20}
    }
    incr index
  }
  puts "  [llength $names] pins on the $edge edge from [format %.2f $low] to [format %.2f $high] um"
}
puts "Pin placement"
set gap_left [expr {$lookup_left + $table_width}]
set gap_right $probability_left
spread_pins [concat [port_names trk_in_*] [port_names clk] [port_names rst_n]] top $logic_left $core_right
spread_pins [concat [port_names res_*] [port_names scan_*] [port_names test_mode]] bottom $gap_left $gap_right
spread_pins [port_names evt_in*] left $core_bottom $core_top
spread_pins [port_names evt_out*] right $core_bottom $core_top
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on an edge"
  }
}

# keep-out rings
# No row is left within one row (vertically) or ten sites (horizontally) of a
# macro, which keeps cells off the macro edge and its power straps.
cut_rows -halo_width_x $keepout_side -halo_width_y $row_height

# pin fields
# The band in front of each macro's pins carries the pins' escape wiring and
# the registers at the pins. Hold it at half density, so those registers stay
# close without blocking the escapes.
set pin_band 20.0
foreach inst [list $bank0_low $bank0_high] {
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {$bottom - $pin_band}] \
    [expr {[$box xMax] / double($dbu)}] $bottom] -max_density 50
}
foreach inst [list $bank1_low $bank1_high $lookup_table $probability_table] {
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {[$box xMin] / double($dbu)}] $top \
    [expr {[$box xMax] / double($dbu)}] [expr {$top + $pin_band}]] -max_density 50
}

# pass-through registers
# Stage 1 of the event bus stands in the west strip and stage 2 along the
# east core edge, each flip-flop in the row nearest its own pin. They are held
# in place through global placement and released for legalization after it.
proc place_beside_pins {pattern side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set clock_ports [lmap port [get_property [all_clocks] sources] {get_full_name $port}]
  set taken {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pin_y ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] in $clock_ports} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set pin_y [lindex [$bterm getFirstPinLocation] 2]
      }
    }
    if {$pin_y eq ""} {
      error "[$inst getName] reaches no port"
    }
    set row [expr {round(double($pin_y - [$core yMin]) / $row_height - 0.5)}]
    while {[dict exists $taken $row]} {
      incr row
    }
    dict set taken $row 1
    set y [expr {[$core yMin] + $row * $row_height}]
    if {$y + $row_height > [$core yMax]} {
      error "no free row for [$inst getName] beside its pin"
    }
    if {$side eq "west"} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - ([[$inst getMaster] getWidth] + $site_width - 1) / $site_width * $site_width}]
    }
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
        $inst setOrient [$candidate getOrient]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr count
  }
  if {$count == 0} {
    error "no flip-flop matches $pattern"
  }
  puts "  $count flip-flops matching $pattern placed on the $side side"
}
place_beside_pins *evt1_* west
place_beside_pins *evt2_* east

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# checks
check_macros
check_supply_pins
check_unconstrained
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/2_floorplan.odb
