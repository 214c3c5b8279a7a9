# Registers of stage cl3 renamed

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Give every cl3_ register another prefix
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && [regsub {(^|[./])cl3_([^./]*)$} $name {\1held_\2} new_name]} {
    $inst rename $new_name
    incr renamed
  }
}
puts "renamed $renamed cl3_ registers"
if {$renamed == 0} {
  exit 1
}

write_db $::env(CHEBBA_BAD_ODB)
