# Signal wire on TopMetal1

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]

# Take the net of the result valid port
set net [[$block findBTerm res_valid] getNet]

# Draw one TopMetal1 segment across the core
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint [$core xMin] [$core yCenter]
$encoder addPoint [$core xCenter] [$core yCenter]
$encoder end
puts "added a TopMetal1 wire to [$net getName]"

write_db $::env(CHEBBA_BAD_ODB)
