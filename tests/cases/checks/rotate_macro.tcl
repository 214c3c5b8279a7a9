# Turned buffer macro

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Find bank 1 low, which the plan mirrors (MX)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp -nocase {bank_?1_?low} [$inst getName]]} {
    set macro $inst
  }
}

# Turn it to R0 on the same spot
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM
puts "turned [$macro getName] to [$macro getOrient]"

write_db $::env(CHEBBA_BAD_ODB)
