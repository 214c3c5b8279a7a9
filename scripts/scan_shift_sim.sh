#!/bin/bash
# Chebba-PID scan shift simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=${FLOW_DIR:-$root/build/flow}
netlist=${1:-}
chains=${2:-$flow_dir/reports/scan_chains.txt}
work=${SCAN_SIM_DIR:-$flow_dir/scan_sim}
seed=${SCAN_SEED:-1}
threads=${THREADS:-4}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_lib=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
chain_count=8

# Stop with status 2 when the simulation cannot run, so that no caller
# mistakes it for a pass.
give_up() {
  echo "scan shift simulation cannot run: $*"
  exit 2
}

# Take the netlist given, or else the latest stage's.
if [ -z "$netlist" ]; then
  for candidate in 6_final.v 6_final.odb 5_eco.odb 5_route.odb 4_cts.odb 3_place.odb; do
    if [ -f "$flow_dir/$candidate" ]; then
      netlist=$flow_dir/$candidate
      break
    fi
  done
  [ -n "$netlist" ] || give_up "no netlist given and no stage result under $flow_dir"
fi

# check the inputs
for tool in python3 verilator yosys; do
  command -v $tool > /dev/null || give_up "missing tool $tool"
done
for file in "$netlist" "$chains" "$root/tests/scan/scan_shift_tb.sv" "$root/scripts/scan_chains.py" \
    "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
    "$sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"; do
  [ -f "$file" ] || give_up "missing file $file"
done
mkdir -p "$work"
(cd "$work" && rm -rf obj netlist.v plusargs.txt chain_check.txt order_check.txt write_netlist.log cells.log macros.log build.log run.log)
echo "netlist: $netlist"
echo "chains: $chains"
echo "work folder: $work"

# Write the netlist of a database.
if [[ $netlist == *.odb ]]; then
  echo "writing the netlist of $netlist"
  command -v openroad > /dev/null || give_up "missing tool openroad"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
  if ! timeout 600 openroad -exit -no_init -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || [ ! -s "$work/netlist.v" ]; then
    give_up "OpenROAD wrote no netlist, see $work/write_netlist.log"
  fi
  netlist=$work/netlist.v
fi

# Compare the chain list with the netlist's scan flip-flops.
python3 "$root/scripts/scan_chains.py" members "$netlist" "$chains" "$chain_count" \
  > "$work/plusargs.txt" 2> "$work/chain_check.txt"
status=$?
cat "$work/chain_check.txt"
if [ $status -eq 3 ]; then
  echo "scan: 0 passed, $chain_count failed"
  exit 1
elif [ $status -ne 0 ]; then
  give_up "the chain list could not be read"
fi
echo "chain lengths: $(sed 's/^+length[0-9]*=//' "$work/plusargs.txt" | tr '\n' ' ')"

# Trace the scan links of every chain and compare their order with the list.
# A chain out of order still shifts, so the bench cannot see it.
python3 "$root/scripts/scan_chains.py" order "$netlist" "$chains" "$chain_count" > "$work/order_check.txt" 2>&1
status=$?
cat "$work/order_check.txt"
out_of_order=$(sed -n 's/^chain \([0-9]*\): .* is fed by .*/\1/p' "$work/order_check.txt" | sort -un | paste -sd ' ')

# Accept the result only when the exit status agrees with the lines.
expected=0
[ -z "$out_of_order" ] || expected=3
if [ $status -ne $expected ] || ! grep -q '^scan order: ' "$work/order_check.txt"; then
  give_up "the scan order could not be traced"
fi

# cell models
# Yosys builds the cells from their Liberty functions. It leaves out the
# clock gates, whose enable latch is transparent while CLK is low.
echo "writing cell models from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || give_up "Yosys wrote no cell models, see $work/cells.log"
cat >> "$work/cells.v" << 'EOF'

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Stub the SRAM macros, whose outputs reach no scan data pin.
yosys -q -p "read_liberty -lib $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib; write_verilog -noattr -blackboxes $work/macros.v" \
  > "$work/macros.log" 2>&1 || give_up "Yosys wrote no macro stubs, see $work/macros.log"

# build
echo "building with Verilator"
start=$SECONDS
timeout 900 verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
  "$root/tests/scan/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$work/macros.v" \
  > "$work/build.log" 2>&1 || give_up "Verilator failed, see $work/build.log"
echo "built in $((SECONDS - start)) s"

# shift
echo "shifting with seed $seed"
start=$SECONDS
timeout 300 "$work/obj/scan_shift_tb" $(cat "$work/plusargs.txt") +seed="$seed" 2>&1 | tee "$work/run.log"
status=${PIPESTATUS[0]}
echo "simulated in $((SECONDS - start)) s"
shifted=no
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$work/run.log"; then
  shifted=yes
elif ! grep -Eq '^scan: [0-9]+ passed, [1-9][0-9]* failed' "$work/run.log"; then
  give_up "the bench stopped with status $status and no result"
fi

# Count a chain out of list order as failed, whatever its shift result.
if [ -n "$out_of_order" ]; then
  failed=$( (printf '%s\n' $out_of_order; sed -n 's/^chain \([0-9]*\): .*FAIL.*/\1/p' "$work/run.log") | sort -u | wc -l)
  echo "chains out of list order: $out_of_order"
  echo "scan: $((chain_count - failed)) passed, $failed failed"
  exit 1
fi
[ $shifted = yes ]
