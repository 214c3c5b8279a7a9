#!/bin/bash
# Chebba-PID current density check tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
ir_dir=${1:-${CHEBBA_IR_DIR:-$root/build/signoff/chebba_pid/ir}}
good_odb=${2:-${CHEBBA_ODB:-$root/build/flow/6_final.odb}}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
tech_lef=${CHEBBA_TECH_LEF:-$flow_home/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
jobs=${CHEBBA_CD_JOBS:-4}
check="timeout 900 openroad -python -exit -no_init -threads 1 $root/scripts/current_density.py"
source "$root/tests/lib.sh"
work=${CHEBBA_CD_TEST_DIR:-$(temp_folder current-density)}
started=$SECONDS

mkdir -p "$work"
echo "current files: $ir_dir"
echo "database: $good_odb"
echo "technology LEF: $tech_lef"
echo "work folder: $work"

# Make a case folder whose current files and logs link to the good ones
case_dir() {
  local dir=$work/$1/ir
  mkdir -p "$dir"
  for file in VDD.current.csv VSS.current.csv VDD.log VSS.log; do
    if [ -e "$ir_dir/$file" ]; then
      ln -sf "$(cd "$ir_dir" && pwd)/$file" "$dir/$file"
    fi
  done
  echo "$dir"
}

# Replace one file of a case folder with an edited copy of the good one
edit() {
  local dir=$1 file=$2
  shift 2
  rm -f "$dir/$file"
  "$@" < "$ir_dir/$file" > "$dir/$file"
}

# Set the current of the first segment between two layers in a case file, a
# horizontal one where both layers are the same, and note where it is
raise_first() {
  local dir=$1 file=$2 layer0=$3 layer1=$4 current=$5
  rm -f "$dir/$file"
  awk -F, -v OFS=, -v layer0="$layer0" -v layer1="$layer1" -v current="$current" -v place="$dir/place.txt" '
    NR > 1 && !done && $1 == layer0 && $4 == layer1 && (layer0 != layer1 || $3 == $6) {
      printf "(%s, %s) (%s, %s)", $2, $3, $5, $6 > place
      $7 = current
      done = 1
    }
    { print }' "$ir_dir/$file" > "$dir/$file"
}

# Start one run in the background, waiting while all job slots are taken
start() {
  local name=$1 dir=$2 lef=$3
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "starting $name"
  rm -f "$work/$name.status"
  (
    $check --ir-dir "$dir" --odb "$good_odb" --lef "$lef" --report "$work/$name.rpt" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.status"
  ) &
}

# Compare a finished run's exit status and output with the expectation
judge() {
  local name=$1 status=$2 pattern=$3
  local actual
  actual=$(cat "$work/$name.status" 2> /dev/null || echo none)
  echo "== $name: exit $actual"
  grep -E '^CURRENT DENSITY' "$work/$name.log" | sed 's/^/   /'
  expect "$name" "$status" "$pattern" "$actual"
}

# Check the inputs that every case is made from
for file in "$ir_dir/VDD.current.csv" "$ir_dir/VSS.current.csv" "$good_odb" "$tech_lef"; do
  if [ ! -f "$file" ]; then
    echo "cannot run: $file not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# good result of the real files
start good "$ir_dir" "$tech_lef"

# Raise the first horizontal Metal1 segment of VDD to 1 mA, over any Metal1 shape of 0.44 um or less
dir=$(case_dir over_wire)
raise_first "$dir" VDD.current.csv Metal1 Metal1 1.000e-03
start over_wire "$dir" "$tech_lef"

# Raise the first TopVia1 segment of VSS to 10 mA, over 4 cuts of 1.4 mA
dir=$(case_dir over_via)
raise_first "$dir" VSS.current.csv Metal5 TopMetal1 1.000e-02
start over_via "$dir" "$tech_lef"

# Move one VDD segment 3000 um to the right, off the die
dir=$(case_dir off_grid)
edit "$dir" VDD.current.csv awk -F, -v OFS=, \
  'NR == 2 { $2 = sprintf("%.4f", $2 + 3000); $5 = sprintf("%.4f", $5 + 3000) } { print }'
start off_grid "$dir" "$tech_lef"

# Drop the current column of VDD
dir=$(case_dir no_column)
edit "$dir" VDD.current.csv cut -d, -f1-6
start no_column "$dir" "$tech_lef"

# Leave out the VSS current file
dir=$(case_dir no_file)
rm -f "$dir/VSS.current.csv"
start no_file "$dir" "$tech_lef"

# Write a word where a VDD current belongs
dir=$(case_dir bad_number)
edit "$dir" VDD.current.csv awk -F, -v OFS=, 'NR == 100 { $7 = "n/a" } { print }'
start bad_number "$dir" "$tech_lef"

# Cut the VDD file short while its analysis log stays whole
if [ -e "$ir_dir/VDD.log" ]; then
  dir=$(case_dir short_file)
  edit "$dir" VDD.current.csv head -n 1000
  start short_file "$dir" "$tech_lef"
fi

# Remove the Via1 limit from a copy of the technology LEF
mkdir -p "$work/no_limit"
sed '/^LAYER Via1\b/,/^END Via1\b/{/DCCURRENTDENSITY/d}' "$tech_lef" > "$work/no_limit/tech.lef"
start no_limit "$ir_dir" "$work/no_limit/tech.lef"

# judge the runs
echo "waiting for the runs"
wait
judge good 0 '^CURRENT DENSITY PASS'
echo "   worst ratio by net and layer:"
awk '/^net +layer/ { table = 1 } table && /^(net|VDD|VSS) / { print "   " $0 }' "$work/good.log"
if grep -q '^CURRENT DENSITY PASS' "$work/good.log"; then
  over="^CURRENT DENSITY FAIL: 1 segment over the limit, worst ratio [0-9.]+ on"
  judge over_wire 1 "$over VDD Metal1 at $(literal "$(cat "$work/over_wire/ir/place.txt")")"
  judge over_via 1 "$over VSS TopVia1 at $(literal "$(cat "$work/over_via/ir/place.txt")")"
else
  result fail over_wire "the good run did not pass, so this case proves nothing"
  result fail over_via "the good run did not pass, so this case proves nothing"
fi
judge off_grid 2 '^CURRENT DENSITY ERROR: VDD line 2: Metal1 segment .* lies on no shape of the net'
judge no_column 2 "^CURRENT DENSITY ERROR: .*VDD.current.csv has no column 'Current'"
judge no_file 2 '^CURRENT DENSITY ERROR: current file .*VSS.current.csv not found'
judge bad_number 2 '^CURRENT DENSITY ERROR: .*VDD.current.csv line 100 cannot be read'
if [ -e "$ir_dir/VDD.log" ]; then
  judge short_file 2 '^CURRENT DENSITY ERROR: VDD.current.csv has 999 segments but .* counts [0-9]+ resistors'
else
  result fail short_file "no VDD.log beside the current files"
fi
judge no_limit 2 '^CURRENT DENSITY ERROR: layer Via1 has no DCCURRENTDENSITY'

# Remove the edited copies and keep the logs
rm -f "$work"/*/ir/*.csv
echo "run time: $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
