# Result pin on TopMetal1

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]

# Add a TopMetal1 shape beside the pin's own one, on the same edge
set pin [$block findBTerm res_valid]
set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [expr {[$box xMin] + 2000}] [expr {[$box yMin] + 2000}]
$bpin setPlacementStatus PLACED
puts "added a TopMetal1 shape to [$pin getName]"

write_db $::env(CHEBBA_BAD_ODB)
