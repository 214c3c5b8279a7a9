#!/bin/bash
# Chebba-PID scan shift simulation tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
flow_dir=${FLOW_DIR:-$root/build/flow}
good=${1:-$flow_dir/3_place.odb}

# Compare the placement with its own chain list. The clock tree stage saves
# that list before it restitches the chains, so a copy older than the
# placement is stale.
chains=$flow_dir/reports/scan_chains.txt
if [ "$flow_dir/reports/3_place_scan_chains.txt" -nt "$good" ]; then
  chains=$flow_dir/reports/3_place_scan_chains.txt
fi
chains=${2:-$chains}
work=${SCAN_TEST_DIR:-$flow_dir/scan_tests}
simulate=$root/scripts/scan_shift_sim.sh
source "$root/tests/lib.sh"

mkdir -p "$work"
echo "good netlist: $good"
echo "chains: $chains"
echo "work folder: $work"

# Run the simulation and compare its exit status and output with the expectation
check() {
  local name=$1 status=$2 pattern=$3
  shift 3
  run_case "$name" "$status" "$pattern" env SCAN_SIM_DIR="$work/$name" "$simulate" "$@"
}

# Alter one chain in a copy of the good netlist, then run the simulation on it
check_case() {
  local name=$1 mode=$2 chain=$3 status=$4 pattern=$5
  rm -f "$work/$name.v"
  if ! python3 "$root/tests/cases/scan/netlist_case.py" "$good_netlist" "$chains" "$work/$name.v" "$mode" "$chain" \
      > "$work/$name.case.log" 2>&1; then
    result fail "$name" "no netlist made (log $work/$name.case.log)"
    return
  fi
  cat "$work/$name.case.log"
  check "$name" "$status" "$pattern" "$work/$name.v" "$chains"
}

# good netlist
check good 0 "^scan: 8 passed, 0 failed" "$good" "$chains"
good_netlist=$good
if [ -f "$work/good/netlist.v" ]; then
  good_netlist=$work/good/netlist.v
fi

# broken chains, which must fail on their own chain alone
check_case cut_link cut 3 1 "^scan: 7 passed, 1 failed"
grep -q "^chain 3: .*FAIL" "$work/cut_link.log" || result fail "cut_link chain" "chain 3 did not fail"
check_case skipped_flop skip 5 1 "^scan: 7 passed, 1 failed"
grep -q "^chain 5: .*FAIL" "$work/skipped_flop.log" || result fail "skipped_flop chain" "chain 5 did not fail"

# two flip-flops in the opposite order, which shift like the list
check_case swapped_flops swap 4 1 "^scan: 7 passed, 1 failed"
grep -q "^chain 4: .* is fed by" "$work/swapped_flops.log" || result fail "swapped_flops chain" "chain 4 was not out of order"
if grep -v "^chain 4: " "$work/swapped_flops.log" | grep -q " is fed by "; then
  result fail "swapped_flops other chains" "another chain was out of order"
fi

# flip-flops beside the chains
check_case stray_flop stray 1 1 "_stray is on no chain"
check_case clone clone 2 0 "1 clones beside their originals"

# The same flip-flop beside the chains passes under a spare name.
if python3 "$root/tests/cases/scan/netlist_case.py" "$good_netlist" "$chains" "$work/spare_stray.v" stray 1 \
    > "$work/spare_flop.case.log" 2>&1 && python3 - "$work/spare_stray.v" "$work/spare_flop.v" \
    >> "$work/spare_flop.case.log" 2>&1 << 'EOF'
import re, sys
text, count = re.subn(r"\\?\S+_stray(?=\s)", "spare_g99_flop", open(sys.argv[1]).read(), count=1)
if count != 1:
    sys.exit("no stray flip-flop to rename")
open(sys.argv[2], "w").write(text)
print("stray flip-flop renamed spare_g99_flop")
EOF
then
  cat "$work/spare_flop.case.log"
  check spare_flop 0 "^spare flip-flops: [1-9][0-9]* \(by name spare_\*\), left out of the chains" \
    "$work/spare_flop.v" "$chains"
else
  result fail spare_flop "no netlist made (log $work/spare_flop.case.log)"
fi

# scan links that the order check cannot follow, which must stop it
check_case logic_cell logic 6 2 "driven by sg13g2_and2_1 scan_case_and, which the tracer does not follow"
check_case undriven_net open 7 2 "net scan_case_open has no standard-cell driver"

# bad inputs
grep -v '^chain 6 ' "$chains" > "$work/missing_chain.txt"
check missing_chain 1 "the list has 7 chains" "$good_netlist" "$work/missing_chain.txt"
check missing_netlist 2 "cannot run: missing file" "$work/none.v" "$chains"

echo "scan shift tests: $passed passed, $failed failed"
[ $failed -eq 0 ]
