#!/bin/bash
# Chebba-PID reset proof tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/reset
source "$root/tests/lib.sh"
work=$(temp_folder reset-proofs)
echo "work folder: $work"

# Run the proofs and compare their exit status and output with the expectation
check() {
  local name=$1 status=$2 pattern=$3
  shift 3
  env CHEBBA_RESET_PROOFS_WORK="$work/$name" "$@" "$root/scripts/reset_proofs.sh" ${claims:+"$claims"} \
    > "$work/$name.log" 2>&1
  expect "$name" "$status" "$pattern" $?
}

claims= check reset_proofs_design 0 "^PASS: both reset proofs hold"
claims=$cases/free_values.txt check reset_proofs_free_values 1 "^FAIL  u_lookup\.u_llr_table\.address = 8'h00"
claims=$cases/garbled.txt check reset_proofs_garbled 2 "cannot run: unparsed line"
claims=$cases/unknown_signal.txt check reset_proofs_unknown_signal 2 "cannot run: Yosys stopped"
claims=$work/missing.txt check reset_proofs_missing_file 2 "cannot run: .* does not exist"
claims= check reset_proofs_sync_swapped 1 "^FAIL  synchronizer: the property fails" CHEBBA_RESET_SYNC_PROPS="$cases/sync_swapped.sv"

echo "reset proof tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
