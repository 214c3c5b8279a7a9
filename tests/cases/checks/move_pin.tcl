# Event input pin on the east edge

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Take the first event input pin
foreach bterm [$block getBTerms] {
  if {[string match evt_in* [$bterm getName]]} {
    set pin $bterm
    break
  }
}
set bpin [lindex [$pin getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]

# Replace its shape with one on the east edge at the same height
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
$bpin setPlacementStatus PLACED
puts "moved [$pin getName] to the east edge"

write_db $::env(CHEBBA_BAD_ODB)
