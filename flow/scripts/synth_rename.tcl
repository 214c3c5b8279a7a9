# Register names after synthesis

# Give back every flip-flop the name that it had before flattening. Passes
# that rebuild a flip-flop (an enable taken into the cell, for one) drop its
# name, but the cell keeps the hdlname attribute of the register bit.
yosys -import
read_verilog $::env(SYNTH_NETLIST)
set top chebba_pid
set renamed 0
yosys cd $top
set taken {}
foreach path [split [string trim [tee -q -s result.string select -list c:*]] "\n"] {
  dict set taken [string range $path [string length $top/] end] 1
}
foreach path [split [string trim [tee -q -s result.string select -list c:* a:hdlname %i]] "\n"] {
  set name [string range $path [string length $top/] end]
  set wanted [join [rtlil::get_attr -string $top $name hdlname] .]
  if {$wanted eq $name || ![string match *_reg $wanted]} {
    continue
  }
  if {[dict exists $taken $wanted]} {
    log_warning "cannot name $name $wanted, which is taken"
    continue
  }
  yosys rename $name $wanted
  dict set taken $wanted 1
  incr renamed
}
yosys cd ..
log "Renamed $renamed flip-flops after their registers"

# Write the netlist without attributes, because reading it gave every wire a
# source attribute.
write_verilog -noattr -nohex -nodec $::env(SYNTH_RENAMED)
