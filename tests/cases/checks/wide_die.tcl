# Die five percent wider

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Stretch the die east
set width [expr {[$die xMax] - [$die xMin]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $width / 20}] [$die yMax]]
puts "die now [[$block getDieArea] dx] x [[$block getDieArea] dy] database units"

write_db $::env(CHEBBA_BAD_ODB)
