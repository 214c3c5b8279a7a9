# Buffer macro off the north core edge

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Find bank 0 low, which the plan puts flush with the north edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -nocase {bank_?0_?low} [$inst getName]]} {
    set macro $inst
  }
}

# Move it ten rows south
set box [$macro getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$macro setPlacementStatus PLACED
$macro setLocation [$box xMin] [expr {[$box yMin] - 10 * $row_height}]
$macro setPlacementStatus FIRM
puts "moved [$macro getName] down by [expr {10 * $row_height}] database units"

write_db $::env(CHEBBA_BAD_ODB)
