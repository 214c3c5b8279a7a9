# Chebba-PID tie sharing

# Every IHP flip-flop has a reset pin, so each register without a functional
# reset ties RESET_B high. The floorplan gives each tie load its own tie cell;
# once global placement has put them next to their loads, gather up to eight
# neighbouring loads on one tie cell, within the library's fanout limit of 8.
set tie_bucket_um 30.0
set tie_group_size 8

foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  # collect each tie cell with its one load
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        set key [format "%05d %05d" [expr {int($y / ($tie_bucket_um * $dbu))}] [expr {int($x / ($tie_bucket_um * $dbu))}]]
        lappend loads [list $key $x $inst $net $iterm]
      }
    }
  }

  # group loads by bucket, eight at most on one tie cell
  set kept 0
  set removed 0
  set group {}
  set group_key ""
  foreach load [lsort -index 0 [lsort -index 1 -integer $loads]] {
    if {[lindex $load 0] ne $group_key || [llength $group] == $tie_group_size} {
      set group {}
      set group_key [lindex $load 0]
    }
    lappend group $load
    lassign [lindex $group 0] key x keeper keeper_net
    if {[llength $group] == 1} {
      incr kept
      continue
    }
    lassign $load key x inst net iterm
    $iterm disconnect
    $iterm connect $keeper_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "Tie sharing: $tie_master kept $kept cells, removed $removed"
}
