# Broken scan chain

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Find the first flip-flop on the chain from scan_in[0]
set first ""
foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
if {$first eq ""} {
  puts "scan_in\[0\] drives no flip-flop, so there is no chain to break"
  exit 1
}

# Cut the scan data pin of the flip-flop after it
set cut 0
foreach output [$first getITerms] {
  if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && !$cut} {
      puts "disconnected [[$iterm getInst] getName]/SCD"
      $iterm disconnect
      set cut 1
    }
  }
}
if {!$cut} {
  puts "no second flip-flop found on the chain"
  exit 1
}

write_db $::env(CHEBBA_BAD_ODB)
