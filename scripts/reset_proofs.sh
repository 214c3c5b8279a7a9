#!/bin/bash
# Chebba-PID reset proofs
#
# Two proofs on the RTL, with Yosys's SAT solver, that the mission
# constraints' exceptions on the reset rest on. The flip-flops with an
# asynchronous clear are modelled by async2sync, so that each reads its
# reset value at once while its clear is active.
#
# Values: while rst_n is low in mission mode (test_mode = 0, scan_en = 0)
# the signals listed below hold the given values, whatever the registers
# without a clear hold and whatever the other inputs carry. These are the
# values at which the table macros take no access, the configuration
# registers' clock gates stay shut and the ports show the reset state; the
# constraints time the assertion of rst_n to these pins. A file of
# "signal value" lines may be named instead of the list below.
#
# Synchronizer: after a first reset, whenever rst_n is high the
# synchronizer's second stage is high only if its first stage is, so the
# second stage never falls at a clock edge (proved by induction). A file
# with another property module of the same name may be named in
# CHEBBA_RESET_SYNC_PROPS.
#
# The check stops with "cannot run" on a missing tool or file, an RTL that
# does not elaborate, an unparsed line or a proof that gives no verdict, and
# fails on a signal that can take another value or a property that fails.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_libs=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
work=${CHEBBA_RESET_PROOFS_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/chebba-reset-proofs.XXXXXX")}
limit=${CHEBBA_RESET_PROOFS_TIMEOUT:-900}
sync_props=${CHEBBA_RESET_SYNC_PROPS:-}
mkdir -p "$work"

cannot_run() {
  echo "reset proofs: cannot run: $1"
  exit 2
}

for tool in yosys python3 timeout; do
  command -v "$tool" >/dev/null || cannot_run "$tool is not installed"
done

# signals and their values while rst_n is low
claims=$work/claims.txt
if [ $# -gt 0 ]; then
  [ -f "$1" ] || cannot_run "$1 does not exist"
  grep -v -e '^\s*#' -e '^\s*$' "$1" > "$claims"
else
  cat > "$claims" <<'EOF'
u_lookup.u_llr_table.enable 1'b0
u_lookup.u_llr_table.write 1'b0
u_combiner.u_prob_table.enable 1'b0
u_combiner.u_prob_table.write 1'b0
u_config.u_threshold_gate.enable 1'b0
u_config.u_table_gate.enable 1'b0
u_gain_array.gain_load 6'b000000
trk_in_ready 1'b0
res_valid 1'b0
res_data 32'h00000000
EOF
fi
[ -s "$claims" ] || cannot_run "no signal to prove"
while read -r signal value rest; do
  if [ -z "$signal" ] || [ -z "${value:-}" ] || [ -n "${rest:-}" ] || ! [[ "$value" =~ ^[0-9]+\'[bh][0-9a-fA-F]+$ ]]; then
    cannot_run "unparsed line: $signal ${value:-} ${rest:-}"
  fi
done < "$claims"

# RTL and the kit's views of the cells and macros that it instantiates
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]]' "$root")
mapfile -t macros < <(python3 -c 'import json, sys; [print(m) for m in json.load(open(sys.argv[1] + "/design.json"))["macros"]]' "$root")
[ ${#rtl_files[@]} -gt 0 ] || cannot_run "design.json lists no RTL"
libs=("$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in "${macros[@]}"; do
  libs+=("$sram_libs/${macro}_typ_1p20V_25C.lib")
done
for file in "${rtl_files[@]}" "${libs[@]}"; do
  [ -f "$file" ] || cannot_run "$file does not exist"
done

# one proof for each claim, with the reset asserted in mission mode
{
  echo "read_liberty -lib ${libs[*]}"
  echo "read_slang ${rtl_files[*]} --top chebba_pid"
  echo "hierarchy -top chebba_pid"
  echo "proc"
  echo "flatten"
  echo "async2sync"
  while read -r signal value; do
    echo "log CLAIM $signal $value"
    echo "sat -seq 1 -ignore_unknown_cells -set rst_n 1'b0 -set test_mode 1'b0 -set scan_en 1'b0 -prove $signal $value"
  done < "$claims"
} > "$work/reset_values.ys"
echo "work folder: $work"
timeout "$limit" yosys -q -l "$work/reset_values.log" -s "$work/reset_values.ys" > "$work/yosys.out" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "Yosys ran over $limit s (log $work/reset_values.log)"
[ $status -eq 0 ] || cannot_run "Yosys stopped with status $status (log $work/reset_values.log)"

# verdicts, in the order of the claims
python3 - "$work/reset_values.log" "$claims" > "$work/values.txt" <<'EOF'
import re, sys
log = open(sys.argv[1]).read()
claims = [line.split() for line in open(sys.argv[2]) if line.strip()]
parts = re.split(r"^CLAIM (\S+) (\S+)$", log, flags=re.M)
verdicts = {}
for index in range(1, len(parts), 3):
    text = parts[index + 2]
    success = "SAT proof finished - no model found: SUCCESS!" in text
    failure = "SAT proof finished - model found: FAIL!" in text
    verdicts[(parts[index], parts[index + 1])] = "PASS" if success and not failure else "FAIL" if failure and not success else None
failed = 0
for signal, value in claims:
    verdict = verdicts.get((signal, value))
    if verdict is None:
        print(f"reset proofs: cannot run: no verdict for {signal} = {value}")
        sys.exit(2)
    failed += verdict == "FAIL"
    print(f"{verdict}  {signal} = {value} while rst_n is low")
if failed:
    print(f"FAIL: {failed} of {len(claims)} signals can take another value while rst_n is low")
    sys.exit(1)
print(f"PASS: all {len(claims)} signals hold their reset values while rst_n is low")
EOF
values_status=$?
cat "$work/values.txt"
[ $values_status -eq 2 ] && exit 2

# the synchronizer's second stage against its first, by induction from a reset
if [ -n "$sync_props" ]; then
  [ -f "$sync_props" ] || cannot_run "$sync_props does not exist"
  cp "$sync_props" "$work/reset_sync_props.sv"
else
  cat > "$work/reset_sync_props.sv" <<'EOF'
module chebba_reset_sync_props (
  input logic clk,
  input logic rst_n
);
  logic rst_n_sync;
  chebba_reset_sync u_sync (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_sync(rst_n_sync));
  // out of the clear, the second stage is high only when the first one is
  always_comb begin
    if (rst_n) assert (!u_sync.sync_out_q || u_sync.sync_meta_q);
  end
endmodule
EOF
fi
sync_rtl=$(printf '%s\n' "${rtl_files[@]}" | grep '/chebba_reset_sync\.sv$')
[ -n "$sync_rtl" ] || cannot_run "design.json lists no chebba_reset_sync.sv"
{
  echo "read_slang $sync_rtl $work/reset_sync_props.sv --top chebba_reset_sync_props"
  echo "hierarchy -top chebba_reset_sync_props"
  echo "proc"
  echo "flatten"
  echo "async2sync"
  echo "sat -tempinduct -prove-asserts -set-at 1 rst_n 1'b0"
} > "$work/reset_sync.ys"
timeout "$limit" yosys -q -l "$work/reset_sync.log" -s "$work/reset_sync.ys" > "$work/yosys_sync.out" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "Yosys ran over $limit s (log $work/reset_sync.log)"
[ $status -eq 0 ] || cannot_run "Yosys stopped with status $status (log $work/reset_sync.log)"
if grep -q "^Induction step proven: SUCCESS!" "$work/reset_sync.log" && ! grep -q "FAIL!" "$work/reset_sync.log"; then
  echo "PASS  synchronizer: out of the clear, sync_out_q is high only when sync_meta_q is (induction)"
  sync_status=0
elif grep -q "FAIL!" "$work/reset_sync.log"; then
  echo "FAIL  synchronizer: the property fails (log $work/reset_sync.log)"
  sync_status=1
else
  cannot_run "no verdict from the synchronizer proof (log $work/reset_sync.log)"
fi
if [ $values_status -ne 0 ] || [ $sync_status -ne 0 ]; then
  echo "FAIL: a reset proof fails"
  exit 1
fi
echo "PASS: both reset proofs hold"
