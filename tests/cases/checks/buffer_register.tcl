# Register loads behind a buffer and two inverters

read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set register u_combiner.pr_valid_q_reg

# Find the register's output net and its loads
set inst [$block findInst $register]
if {$inst eq "NULL"} {
  error "$register is not in the database"
}
set net [[$inst findITerm Q] getNet]
set loads [list]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# Chain a buffer and two inverters onto the net, and move every load to the end
set source $net
set chain {buffered_load_buf sg13g2_buf_1 A X buffered_load_inv1 sg13g2_inv_1 A Y buffered_load_inv2 sg13g2_inv_2 A Y}
foreach {name master_name input output} $chain {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set next [odb::dbNet_create $block ${name}_net]
  [$cell findITerm $input] connect $source
  [$cell findITerm $output] connect $next
  set source $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $source
}
puts "moved [llength $loads] loads of $register behind [expr {[llength $chain] / 4}] repeaters"

write_db $::env(CHEBBA_BAD_ODB)
