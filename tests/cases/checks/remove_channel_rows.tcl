# North lane channel without rows

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Find the two northern buffer macros
set boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend boxes [list [$box yMin] [$box yMax]]
  }
}
set boxes [lsort -integer -decreasing -index 0 $boxes]
set top [lindex $boxes 0 0]
set bottom [lindex $boxes 1 1]

# Delete every row between them
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "deleted $removed rows"

write_db $::env(CHEBBA_BAD_ODB)
