# Missing buffer macro

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Delete one 256x64 macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    puts "deleted [$inst getName]"
    odb::dbInst_destroy $inst
    break
  }
}

write_db $::env(CHEBBA_BAD_ODB)
