#!/bin/bash
# Chebba-PID reset X check

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
flow=$root/build/flow
bench=$root/tests/xcheck/chebba_xcheck_tb.sv
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_libs=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
work=${CHEBBA_XCHECK_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/chebba-xcheck.XXXXXX")}
limit=${CHEBBA_XCHECK_TIMEOUT:-600}
mkdir -p "$work"

cannot_run() {
  echo "xcheck: cannot run: $1"
  exit 2
}

# find the tools and the kit's models
for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" >/dev/null || cannot_run "$tool is not installed"
done
for file in "$bench" "$platform/verilog/sg13g2_stdcell.v" "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || cannot_run "$file does not exist"
done

# pick the netlist, or the latest stage's database
netlist=${1:-}
if [ -z "$netlist" ]; then
  if [ -f "$flow/6_final.v" ]; then
    netlist=$flow/6_final.v
  else
    for stage in 6_final 5_route 4_cts 3_place; do
      if [ -f "$flow/$stage.odb" ]; then
        netlist=$flow/$stage.odb
        break
      fi
    done
  fi
  [ -n "$netlist" ] || cannot_run "no netlist or database under $flow"
fi
[ -f "$netlist" ] || cannot_run "$netlist does not exist"
echo "work folder: $work"

# write the netlist of a database
if [[ "$netlist" == *.odb ]]; then
  command -v openroad >/dev/null || cannot_run "openroad is not installed"
  echo "writing the netlist of $netlist"
  rm -f "$work/netlist.v"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
  if ! timeout "$limit" openroad -no_init -exit -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || [ ! -s "$work/netlist.v" ]; then
    cannot_run "no netlist from $netlist (log $work/write_netlist.log)"
  fi
  netlist=$work/netlist.v
fi
echo "netlist: $netlist"

# Delay every flip-flop and latch output by 0.1 ns in a copy of the cell
# models. With zero-delay cells, a flip-flop behind clock buffers samples its
# neighbour's new value in the same time step, so shifts lose bits.
sed -e 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\tnot (int_fwire_IQN, int_fwire_IQ);/\tnot #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
    "$platform/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"
delayed=$(grep -c '#0\.1 (' "$work/sg13g2_stdcell_qdelay.v")
[ "$delayed" -gt 0 ] || cannot_run "found no flip-flop output to delay in the cell models"
echo "cell models: $delayed sequential outputs delayed by 0.1 ns"

# list the RTL and the macros' models
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[1] + "/design.json"))["files"]]' "$root")
mapfile -t rtl_includes < <(python3 -c 'import json, sys; [print("-I" + sys.argv[1] + "/" + f) for f in json.load(open(sys.argv[1] + "/design.json"))["inc"]]' "$root")
mapfile -t macros < <(python3 -c 'import json, sys; [print(m) for m in json.load(open(sys.argv[1] + "/design.json"))["macros"]]' "$root")
[ ${#rtl_files[@]} -gt 0 ] || cannot_run "design.json lists no RTL"
models=("$work/sg13g2_stdcell_qdelay.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
macro_libs=()
for macro in "${macros[@]}"; do
  [ -f "$sram_models/$macro.v" ] || cannot_run "$sram_models/$macro.v does not exist"
  models+=("$sram_models/$macro.v")
  macro_libs+=("$sram_libs/${macro}_typ_1p20V_25C.lib")
done

# Elaborate the RTL with Yosys first, because Icarus takes no variable index
# into a packed array on the left of an assignment.
echo "elaborating the RTL"
{
  echo "read_liberty -lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${macro_libs[*]}"
  echo "read_slang ${rtl_includes[*]} ${rtl_files[*]} --top chebba_pid"
  echo "hierarchy -top chebba_pid"
  echo "proc"
  echo "chformal -remove"
  echo "bwmuxmap"
  echo "opt_clean"
  echo "write_verilog -noattr $work/rtl.v"
} > "$work/elaborate.ys"
if ! timeout "$limit" yosys -q -s "$work/elaborate.ys" > "$work/elaborate.log" 2>&1 || [ ! -s "$work/rtl.v" ]; then
  cannot_run "the RTL does not elaborate (log $work/elaborate.log)"
fi

# Count the scan flip-flops, the spares apart. A spare flip-flop is known by
# its name (spare_*), and it stays out of the scan load as long as its output
# is open. It is held when its reset and clock are tied low.
read -r scan_flops spare_flops held_spares no_enable < <(python3 - "$netlist" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
low = {"1'b0"} | set(re.findall(r"^\s*sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^()]*?)\s*\)", text, re.M))
cells = re.findall(r"^\s*sg13g2_sdf\w*\s+\\?(\S+)\s*\((.*?)\);", text, re.M | re.S)
scan = spares = held = no_enable = 0
for name, body in cells:
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if name.startswith("spare_") and not pins.get("Q"):
        spares += 1
        held += pins.get("RESET_B") in low and pins.get("CLK") in low
        continue
    scan += 1
    no_enable += "SCE" not in pins
print(scan, spares, held, no_enable)
EOF
)
[ -n "${no_enable:-}" ] || cannot_run "the scan flip-flops of $netlist could not be counted"

# Size the scan load for eight chains balanced within one flip-flop, with some margin.
shift_cycles=${CHEBBA_XCHECK_SHIFT:-$(( (scan_flops + 7) / 8 + 8 ))}
echo "netlist: $scan_flops scan flip-flops, $shift_cycles shift cycles for the scan load"
echo "spare flip-flops: $spare_flops (by name spare_*), left out of the scan load, $held_spares held in reset with the clock tied low"
if [ "$held_spares" -ne "$spare_flops" ]; then
  echo "note: $((spare_flops - held_spares)) spare flip-flops are not held in reset with the clock low; their outputs are open, so the outputs checked here do not depend on them"
fi
if [ "$no_enable" -gt 0 ]; then
  echo "note: $no_enable scan flip-flops have no scan enable, so their outputs stay unknown until the chains are stitched"
fi

# simulate one view, and pass only on the bench's own pass line
failed=0
simulate() {
  local view=$1 design=$2 shift=$3
  echo "compiling the $view"
  if ! timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s chebba_xcheck_tb -o "$work/$view.vvp" \
      "$bench" "$design" "${models[@]}" > "$work/$view.compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/$view.compile.log" | head -20
    echo "FAIL  $view: does not compile (log $work/$view.compile.log)"
    failed=1
    return
  fi
  echo "simulating the $view"
  timeout "$limit" vvp -n "$work/$view.vvp" +shift_cycles="$shift" > "$work/$view.log" 2>&1
  local status=$?
  sed 's/^/  /' "$work/$view.log"
  if [ $status -ne 0 ]; then
    echo "FAIL  $view: the simulation stopped with exit $status (log $work/$view.log)"
    failed=1
  elif grep -q '^XCHECK PASS' "$work/$view.log"; then
    echo "PASS  $view"
  else
    echo "FAIL  $view: control outputs unknown (log $work/$view.log)"
    failed=1
  fi
}

simulate rtl "$work/rtl.v" 4
simulate netlist "$netlist" "$shift_cycles"

if [ $failed -eq 0 ]; then
  echo "xcheck: PASS, no control output unknown after reset"
else
  echo "xcheck: FAIL"
fi
exit $failed
