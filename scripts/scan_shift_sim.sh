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
for file in "$netlist" "$chains" "$root/tests/scan/scan_shift_tb.sv" \
    "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
    "$sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"; do
  [ -f "$file" ] || give_up "missing file $file"
done
mkdir -p "$work"
(cd "$work" && rm -rf obj netlist.v plusargs.txt chain_check.txt write_netlist.log cells.log macros.log build.log run.log)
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

# Read the chain list and compare it with the netlist's scan flip-flops. A
# flip-flop off the chains passes only as a clone of a listed one that takes
# the same scan data, so that it holds the same bits after every shift.
python3 - "$netlist" "$chains" "$chain_count" > "$work/plusargs.txt" 2> "$work/chain_check.txt" << 'EOF'
import re
import sys

netlist_file, chains_file, chain_count = sys.argv[1], sys.argv[2], int(sys.argv[3])
problems = []

# chain list
lengths = {}
listed = {}
chain = None
for line in open(chains_file):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "chain":
        chain = int(words[1])
        lengths[chain] = int(words[2])
        listed[chain] = []
    elif chain is None:
        problems.append(f"{words[0]} is listed before any chain")
    else:
        listed[chain].append(words[0])
if len(lengths) != chain_count:
    problems.append(f"the list has {len(lengths)} chains, expected {chain_count}")
for chain in range(chain_count):
    if chain not in lengths:
        problems.append(f"chain {chain} is missing from the list")
    elif lengths[chain] < 1 or len(listed[chain]) != lengths[chain]:
        problems.append(f"chain {chain} lists {len(listed[chain])} flip-flops for a length of {lengths[chain]}")

# scan data net of every scan flip-flop in the netlist
scan_data = {}
instance = re.compile(r"^ *sg13g2_sdf\w+ +\\?(\S+) +\((.*?)\);", re.M | re.S)
for found in instance.finditer(open(netlist_file).read()):
    pin = re.search(r"\.SCD\(([^()]*)\)", found.group(2))
    scan_data[found.group(1)] = pin.group(1).strip() if pin else ""

on_chains = [name for chain in sorted(listed) for name in listed[chain]]
if len(set(on_chains)) != len(on_chains):
    problems.append(f"{len(on_chains) - len(set(on_chains))} flip-flops are listed twice")
missing = [name for name in on_chains if name not in scan_data]
if missing:
    problems.append(f"{len(missing)} listed flip-flops are not in the netlist, among them {missing[0]}")
clones = 0
for name in sorted(set(scan_data) - set(on_chains)):
    original = re.sub(r"_clone\d+$", "", name)
    if original != name and original in scan_data and scan_data[original] == scan_data[name]:
        clones += 1
    else:
        problems.append(f"{name} is on no chain")

print(f"scan flip-flops: {len(scan_data)}, {len(on_chains)} on chains, {clones} clones beside their originals",
      file=sys.stderr)
for problem in problems[:10]:
    print(problem, file=sys.stderr)
for chain in range(chain_count):
    print(f"+length{chain}={lengths.get(chain, 0)}")
sys.exit(3 if problems else 0)
EOF
status=$?
cat "$work/chain_check.txt"
if [ $status -eq 3 ]; then
  echo "scan: 0 passed, $chain_count failed"
  exit 1
elif [ $status -ne 0 ]; then
  give_up "the chain list could not be read"
fi
echo "chain lengths: $(sed 's/^+length[0-9]*=//' "$work/plusargs.txt" | tr '\n' ' ')"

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
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$work/run.log"; then
  exit 0
fi
if grep -Eq '^scan: [0-9]+ passed, [1-9][0-9]* failed' "$work/run.log"; then
  exit 1
fi
give_up "the bench stopped with status $status and no result"
