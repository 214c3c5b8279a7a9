# Macro without the blockage along its pins

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Take the first macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}

# Remove every placement blockage that touches it
set box [$macro getBBox]
set removed 0
foreach blockage [$block getBlockages] {
  set bbox [$blockage getBBox]
  if {[$bbox xMin] <= [$box xMax] && [$bbox xMax] >= [$box xMin] && [$bbox yMin] <= [$box yMax] && [$bbox yMax] >= [$box yMin]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "removed $removed blockages at [$macro getName]"

write_db $::env(CHEBBA_BAD_ODB)
