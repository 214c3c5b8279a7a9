# Register outside every stage

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Rename one register of the first pass-through stage
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {(^|[./])evt1_[^./]*$} [$inst getName]]} {
    puts "renamed [$inst getName] to stray_flop_q"
    $inst rename stray_flop_q
    break
  }
}

write_db $::env(CHEBBA_BAD_ODB)
