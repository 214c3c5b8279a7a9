# Extra cell area

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Add unplaced buffers worth three percent of the core to the database
# that enters placement
set master [[ord::get_db] findMaster sg13g2_buf_16]
set area [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(ceil(0.03 * [$core area] / $area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master extra_area_$index
}
puts "added $count [$master getName] cells"

write_db $::env(CHEBBA_BAD_ODB)
