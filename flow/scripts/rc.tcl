# Chebba-PID parasitics by corner

# Sign-off extracts once with the kit's OpenRCX rules and the technology
# LEF's cut resistances, then times the slow corner with the capacitance
# scaled by 1.12 and the fast corner by 0.88. The flow times both corners
# the same way, so that its slack is the one that sign-off will read.
set ::rc_scale [dict create slow 1.12 fast 0.88]
set ::rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# wire estimates before extraction
# Give Metal5 Metal4's capacitance, Metal2 to Metal4 0.9 of the platform's
# and the placement estimate 1.1 times its signal capacitance, because with
# these values the estimates came closest to the extraction of a routed build.
proc set_corner_rc {} {
  set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.521E-04
    Metal3 1.54329E-03 1.647E-04
    Metal4 6.31424E-04 1.494E-04
    Metal5 6.84051E-04 1.66E-04
  }
  set cuts {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3}
  dict for {corner scale} $::rc_scale {
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {cut resistance} $cuts {
      set_layer_rc -corner $corner -via $cut -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.1 * 1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  }
}

# extraction
# Write the database first, since extraction drops the router's patches.
# The nominal SPEF is written once and read by each corner through a copy
# whose capacitance unit carries that corner's scale.
proc extract_corners {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef_file
  read_corner_spef $spef_file
}

# Read a nominal SPEF into each corner with that corner's capacitance scale.
proc read_corner_spef {spef_file} {
  dict for {corner scale} $::rc_scale {
    set scaled [file rootname $spef_file]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef_file > $scaled
    if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $scaled}]} {
      error "$spef_file has no *C_UNIT 1 PF line"
    }
    read_spef -corner $corner $scaled
  }
}
