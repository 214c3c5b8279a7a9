#!/bin/bash
# Chebba-PID spare cell report tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
good_odb=${CHEBBA_ODB:-$root/build/flow/3_place.odb}
openroad="timeout 1800 openroad -no_init -exit -threads 4"
source "$root/tests/lib.sh"
work=$(temp_folder spares)

echo "good database: $good_odb"
echo "work folder: $work"

# Run the report and compare its exit status and output with the expectation
check() {
  local name=$1 status=$2 pattern=$3
  shift 3
  run_case "$name" "$status" "$pattern" \
    env "$@" CHEBBA_SPARE_TABLE="$work/$name.csv" $openroad "$root/scripts/spare_report.tcl"
}

# Make a bad database from the good one, then run the report on it. The case
# only counts when the good database passed.
check_case() {
  local name=$1 status=$2 pattern=$3
  if ! grep -q "^PASS: every group complete" "$work/good.log"; then
    result fail "$name" "the good run did not pass, so this case proves nothing"
    return
  fi
  if ! CHEBBA_GOOD_ODB=$good_odb CHEBBA_BAD_ODB=$work/$name.odb CHEBBA_SPARE_CASE=$name \
      $openroad "$root/tests/spares/spare_case.tcl" > "$work/$name.case.log" 2>&1 || [ ! -f "$work/$name.odb" ]; then
    result fail "$name" "the case script made no database (log $work/$name.case.log)"
    return
  fi
  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' "$work/$name.case.log"
  check "$name" "$status" "$pattern" CHEBBA_ODB="$work/$name.odb"
  rm -f "$work/$name.odb"
}

# good database, and its group table
check good 0 "^PASS: every group complete" CHEBBA_ODB="$good_odb"
groups=$(sed -n 's/^groups: \([0-9]*\),.*/\1/p' "$work/good.log")
rows=$(($(wc -l < "$work/good.csv" 2> /dev/null || echo 1) - 1))
if [ -n "$groups" ] && [ "$rows" -eq "$groups" ] && [ "$rows" -gt 0 ]; then
  result pass "good table"
else
  result fail "good table" "$rows rows in $work/good.csv for ${groups:-no} groups"
fi

# bad groups and ties
check_case open_input 1 "spare_g00_nand0/A is not tied"
check_case shared_scan 1 "scan pins of two spare flip-flops share a tie net: spare_g00_tie0_net serves spare_g00_flop, spare_g01_flop"
check_case crowded_tie 1 "the tie net spare_g02_tie0_net drives 1[0-9] pins, over 8"
check_case missing_kind 1 "spare_g03 has no xor"

# inputs that stop the report
check_case wrong_master 2 "spare_g04_buf is a sg13g2_buf_1, not a sg13g2_buf_2"
check_case no_spares 2 "cannot run: .* holds no spare cell"
check no_database 2 "cannot run: .*missing.odb does not exist" CHEBBA_ODB="$work/missing.odb"

echo "spare report tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
