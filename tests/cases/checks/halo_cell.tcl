# Cell inside a macro halo

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Find a table macro and a movable standard cell
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    set macro $inst
  } elseif {![info exists cell] && [$master isCore] && ![$master isFiller] && [$inst getPlacementStatus] eq "PLACED"} {
    set cell $inst
  }
}

# Put the cell one micron above the macro
set box [$macro getBBox]
$cell setLocation [$box xMin] [expr {[$box yMax] + 1000}]
puts "moved [$cell getName] next to [$macro getName]"

write_db $::env(CHEBBA_BAD_ODB)
