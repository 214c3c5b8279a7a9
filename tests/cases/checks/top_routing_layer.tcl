# Routing allowed up to TopMetal1

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Raise the top routing layer by one
set layer [[ord::get_db_tech] findLayer TopMetal1]
$block setMaxRoutingLayer [$layer getRoutingLevel]
puts "top routing layer now [$layer getName]"

write_db $::env(CHEBBA_BAD_ODB)
