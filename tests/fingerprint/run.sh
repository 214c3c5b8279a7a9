#!/bin/bash
# Chebba-PID placement fingerprint tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
good_odb=${CHEBBA_ODB:-$root/build/flow/6_final.odb}
source "$root/tests/lib.sh"
work=$(temp_folder fingerprint)
openroad="timeout 1800 openroad -no_init -exit"
fingerprint=$work/good.fingerprint
cells=$work/good_cells.txt
unset CHEBBA_FINGERPRINT_MODE CHEBBA_FINGERPRINT_CELLS CHEBBA_FINGERPRINT_LIST CHEBBA_FINGERPRINT_SHOW

echo "good database: $good_odb"
echo "work folder: $work"

# Run the fingerprint script and compare its exit status and output with the expectation
check() {
  local name=$1 status=$2 pattern=$3 threads=$4
  shift 4
  run_case "$name" "$status" "$pattern" env "$@" $openroad -threads "$threads" "$root/scripts/fingerprint.tcl"
}

# Compare a database with a fingerprint, with the cell list of a mismatch in
# the work folder unless the case names another
compare() {
  local name=$1 status=$2 pattern=$3
  shift 3
  check "$name" "$status" "$pattern" 4 CHEBBA_FINGERPRINT_MODE=compare CHEBBA_FINGERPRINT_CELLS="$work/$name.list.txt" "$@"
}

# Make a copy of the good database with one change.
# The copies are not legal placements, which the fingerprint does not need.
cat > "$work/change.tcl" <<'EOF'
read_db $::env(CHEBBA_GOOD_ODB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

# Return the first placed instance of a master type
proc first_instance {block type} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq $type && [$inst isPlaced]} {
      return $inst
    }
  }
  error "no placed $type instance found"
}

switch $::env(CHEBBA_CHANGE) {
  move {
    # Move one logic cell right by one site
    set inst [first_instance $block CORE]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    puts "changed [$inst getName] [[$inst getMaster] getName] from $x $y to [join [$inst getLocation]]"
  }
  reorder {
    # Destroy a macro and create it again in another slot of the instance
    # table. A placeholder takes the freed slot first, because the new
    # instance would otherwise reuse it. A macro is taken because it counts
    # among the others with or without its connections, and every stage from
    # the floorplan on has one.
    set inst [first_instance $block BLOCK]
    set name [$inst getName]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set before [lsearch -exact [lmap cell [$block getInsts] {$cell getName}] $name]
    odb::dbInst_destroy $inst
    set placeholder [odb::dbInst_create $block $master fingerprint_placeholder]
    set inst [odb::dbInst_create $block $master $name]
    odb::dbInst_destroy $placeholder
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    set after [lsearch -exact [lmap cell [$block getInsts] {$cell getName}] $name]
    if {$after == $before} {
      error "$name is still at position $before of the instance table"
    }
    puts "changed $name from position $before to $after of the instance table"
  }
  spare {
    # Add an unconnected spare NAND gate beside the first logic cell
    set reference [first_instance $block CORE]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_1] spare_fingerprint_nand]
    $inst setLocation {*}[$reference getLocation]
    $inst setPlacementStatus PLACED
    puts "changed: added [$inst getName] at [join [$inst getLocation]]"
  }
}
write_db $::env(CHEBBA_BAD_ODB)
EOF

change_odb() {
  local name=$1
  echo "making $name.odb"
  if ! CHEBBA_GOOD_ODB=$good_odb CHEBBA_BAD_ODB=$work/$name.odb CHEBBA_CHANGE=$name \
      $openroad -threads 4 "$work/change.tcl" > "$work/$name.change.log" 2>&1 || [ ! -f "$work/$name.odb" ]; then
    result fail "$name" "no database made (log $work/$name.change.log)"
    return 1
  fi
  grep "^changed" "$work/$name.change.log"
}

# Escape a name for use in a pattern
literal() {
  sed 's/[][\\.*^$+?(){}|]/\\&/g' <<< "$1"
}

# fingerprint of the good database, written at two thread counts
check write 0 "^fingerprint written" 4 \
  CHEBBA_FINGERPRINT_MODE=write CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$fingerprint" CHEBBA_FINGERPRINT_CELLS="$cells"
grep "^listed " "$work/write.log"
size=$(stat -c %s "$fingerprint" 2> /dev/null || echo 0)
instances=$(awk '$1 == "instances" {print $2}' "$fingerprint" 2> /dev/null)
lines=$(wc -l < "$cells" 2> /dev/null || echo 0)
if [ "$size" -gt 0 ] && [ "$size" -lt 2048 ] && [ "${instances:-none}" = "$lines" ]; then
  result pass "write size ($size bytes, $lines listed instances)"
else
  result fail "write size" "fingerprint of $size bytes, $lines listed for ${instances:-no} instances"
fi
check write_one_thread 0 "^fingerprint written" 1 \
  CHEBBA_FINGERPRINT_MODE=write CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$work/one_thread.fingerprint" \
  CHEBBA_FINGERPRINT_CELLS="$work/one_thread_cells.txt"
if cmp -s "$fingerprint" "$work/one_thread.fingerprint"; then
  result pass "same fingerprint at 1 and 4 threads"
else
  result fail "same fingerprint at 1 and 4 threads" "the files differ"
fi
rm -f "$work/one_thread_cells.txt"

# the good database against its own fingerprint
compare match 0 "^PASS: " CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$fingerprint"

# the same placement stored in another order
if change_odb reorder; then
  compare reorder 0 "^PASS: " CHEBBA_ODB="$work/reorder.odb" CHEBBA_FINGERPRINT="$fingerprint"
  rm -f "$work/reorder.odb"
fi

# one cell moved by one site, named from the base cell list
if change_odb move; then
  read -r moved_name moved_master x y moved_x < <(awk '/^changed / {print $2, $3, $5, $6, $8; exit}' "$work/move.change.log")
  compare move 1 "^  $(literal "${moved_name:-none}"): was $moved_master $x $y [A-Z0-9]+, now $moved_master $moved_x $y " \
    CHEBBA_ODB="$work/move.odb" CHEBBA_FINGERPRINT="$fingerprint" CHEBBA_FINGERPRINT_LIST="$cells" CHEBBA_FINGERPRINT_CELLS=
  if grep -q "^differing instances: 1," "$work/move.log"; then
    result pass "move names one instance"
  else
    result fail "move names one instance" "no line 'differing instances: 1' (log $work/move.log)"
  fi
  if [ -f "$work/move_cells.txt" ]; then
    result pass "move writes the cell list beside the database"
  else
    result fail "move writes the cell list beside the database" "no $work/move_cells.txt"
  fi
  compare move_other_list 1 "not the fingerprint's, so the differing instances are not named" \
    CHEBBA_ODB="$work/move.odb" CHEBBA_FINGERPRINT="$fingerprint" CHEBBA_FINGERPRINT_LIST="$work/move_cells.txt"
  rm -f "$work/move.odb"
fi

# a spare cell added, shown by the class counts without a base list
if change_odb spare; then
  spares=$(awk '$1 == "spares" {print $2}' "$fingerprint")
  compare spare 1 "^spares +${spares:-none} +$((${spares:-0} + 1))  differs" CHEBBA_ODB="$work/spare.odb" CHEBBA_FINGERPRINT="$fingerprint"
  rm -f "$work/spare.odb"
fi

# malformed fingerprints
sed '/^ties /d' "$fingerprint" > "$work/no_ties.fingerprint"
compare no_ties_line 2 "malformed: it has no ties line" CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$work/no_ties.fingerprint"
sed 's/^\(digest [0-9a-f]*\)[0-9a-f]$/\1/' "$fingerprint" > "$work/short_digest.fingerprint"
compare short_digest 2 "malformed: digest .* is not 64 hexadecimal digits" CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$work/short_digest.fingerprint"
awk '$1 == "fillers" {$2 = $2 + 1} {print}' "$fingerprint" > "$work/bad_count.fingerprint"
compare bad_count 2 "malformed: the classes add up to" CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$work/bad_count.fingerprint"

# missing and unreadable inputs
compare no_database 2 "does not exist" CHEBBA_ODB="$work/missing.odb" CHEBBA_FINGERPRINT="$fingerprint"
echo "not a database" > "$work/text.odb"
compare not_a_database 2 "cannot read" CHEBBA_ODB="$work/text.odb" CHEBBA_FINGERPRINT="$fingerprint"
compare no_fingerprint 2 "does not exist" CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$work/missing.fingerprint"
compare no_list 2 "does not exist" CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$fingerprint" \
  CHEBBA_FINGERPRINT_LIST="$work/missing_cells.txt"
check no_mode 2 "CHEBBA_FINGERPRINT_MODE must be" 4 CHEBBA_ODB="$good_odb" CHEBBA_FINGERPRINT="$fingerprint"

echo "fingerprint tests: $passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  rm -rf "$work"
fi
[ $failed -eq 0 ]
