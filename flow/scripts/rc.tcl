# Chebba-PID parasitics by corner

# Sign-off extracts once with the kit's OpenRCX rules and the technology
# LEF's cut resistances, then times the slow corner with the capacitance
# scaled by 1.12 and the fast corner by 0.88. The flow times both corners
# the same way, so that its slack is the one that sign-off will read.
set ::rc_scale [dict create slow 1.12 fast 0.88]
set ::rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# wire estimates before extraction
# Layer values are calibrated on run r05b's extraction (run record r05,
# correlation of the pre-route estimate). Metal5 is as thin as Metal4 here
# and takes its capacitance, since the platform's half value made long
# Metal5 nets read half their extracted load. Metal2 to Metal4 take 0.9 of
# the platform's capacitance, because global route's wires come out longer
# than the routed ones. Capacitance is scaled for each corner and cuts take
# the technology LEF's resistance, as at sign-off. The placement estimate
# takes 1.1 times the platform's signal wire capacitance, which brought its
# mean error on the same endpoints from 0.33 ns optimistic to 0.04.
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
