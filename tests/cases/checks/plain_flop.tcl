# Plain flip-flop

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]

# Add an unconnected sg13g2_dfrbp_1
set master [[ord::get_db] findMaster sg13g2_dfrbp_1]
odb::dbInst_create $block $master plain_flop_q
puts "added plain_flop_q ([$master getName])"

write_db $::env(CHEBBA_BAD_ODB)
