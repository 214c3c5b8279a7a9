# Chebba-PID corner views and parasitics

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# cell and SRAM views of each corner
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# The kit's extraction rules are nominal, so wire capacitance is scaled for
# each corner by the spread of the kit's other rule sets.
set capacitance_scale {slow 1.12 fast 0.88}

# Load one corner's timing views
proc read_corner {name} {
  global corner_views platform sram_dir sram_masters
  lassign [dict get $corner_views $name] cell_view sram_view
  read_liberty $platform/lib/$cell_view.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
  }
}

# Tell whether any signal net of the block has routed wires
proc has_routing {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Read the via resistances of the kit's technology LEF. The flow's wire
# settings overwrite them in the database, and the extraction rules hold none.
proc kit_cut_resistances {lef_file} {
  set stream [open $lef_file]
  set resistances [dict create]
  set layer ""
  while {[gets $stream line] >= 0} {
    regsub {#.*} $line "" line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
    }
  }
  close $stream
  return $resistances
}

# Extract the routed wires at one corner into a SPEF file, and time with it
proc extract_corner {name spef_file} {
  global platform capacitance_scale
  dict for {layer ohms} [kit_cut_resistances $platform/lef/sg13g2_tech.lef] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set scale [dict get $capacitance_scale $name]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef_file
  read_spef $spef_file
  puts "parasitics extracted, capacitance scaled by $scale for the $name corner"
}

# Extract the parasitics of a routed block, or estimate them from placement
proc corner_parasitics {name routed spef_file} {
  global platform
  if {$routed} {
    extract_corner $name $spef_file
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: no routing, so the parasitics are estimated from placement"
  }
}
