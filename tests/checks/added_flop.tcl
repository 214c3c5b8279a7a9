# Added scan flip-flop

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set name $::env(CHEBBA_FLOP_NAME)

# Place an sg13g2_sdfrbpq_1 on top of the first flip-flop found
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$master getName] && [$inst isPlaced]} {
    set site $inst
    break
  }
}
set flop [odb::dbInst_create $block $master $name]
$flop setLocation {*}[$site getLocation]
$flop setPlacementStatus PLACED

# Tie its inputs low and leave its output open
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${name}_tie]
$tie setLocation {*}[$site getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block ${name}_tie_net]
[$tie findITerm L_LO] connect $net
foreach pin {D SCD SCE CLK RESET_B} {
  [$flop findITerm $pin] connect $net
}
puts "added $name ([$master getName]) beside [$site getName], its inputs tied low"

write_db $::env(CHEBBA_BAD_ODB)
