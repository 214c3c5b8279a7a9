# Spare cell cases

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set case $::env(CHEBBA_SPARE_CASE)

# Return a spare cell, free to edit
# The flow marks the spare cells and their tie nets do-not-touch, which stops
# every edit of their connections.
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "no spare cell $name"
    exit 1
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

switch $case {
  open_input {
    # Leave one input of a spare gate open
    [[spare spare_g00_nand0] findITerm A] disconnect
    puts "disconnected spare_g00_nand0/A"
  }
  shared_scan {
    # Tie the scan data pin of one spare flip-flop to another group's tie net
    set net [[[spare spare_g00_flop] findITerm SCD] getNet]
    set iterm [[spare spare_g01_flop] findITerm SCD]
    $iterm disconnect
    $iterm connect $net
    puts "connected spare_g01_flop/SCD to [$net getName]"
  }
  crowded_tie {
    # Move every load of one tie net of a group onto another
    set from [[[spare spare_g02_tie1] findITerm L_LO] getNet]
    set to [[[spare spare_g02_tie0] findITerm L_LO] getNet]
    foreach iterm [$from getITerms] {
      if {[$iterm isInputSignal]} {
        spare [[$iterm getInst] getName]
        $iterm disconnect
        $iterm connect $to
      }
    }
    puts "moved the loads of [$from getName] to [$to getName], which drives [expr {[llength [$to getITerms]] - 1}] pins"
  }
  missing_kind {
    # Remove one gate from a group
    odb::dbInst_destroy [spare spare_g03_xor]
    puts "removed spare_g03_xor"
  }
  wrong_master {
    # Give one gate of a group a master other than its role's
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    [spare spare_g04_buf] swapMaster $master
    puts "made spare_g04_buf a [$master getName]"
  }
  no_spares {
    # Remove every spare cell
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        odb::dbInst_destroy [spare [$inst getName]]
        incr removed
      }
    }
    puts "removed $removed spare cells"
  }
  default {
    puts "unknown case $case"
    exit 1
  }
}

write_db $::env(CHEBBA_BAD_ODB)
