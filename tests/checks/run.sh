#!/bin/bash
# Chebba-PID check script tests

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/checks
good_odb=${CHEBBA_ODB:-$root/build/flow/3_place.odb}
openroad="timeout 1800 openroad -no_init -exit -threads 4"
# "place" runs only the cases that a placed database serves, as CI does;
# "all" also needs the clock-tree and final databases
stages=${CHEBBA_CHECK_STAGES:-all}
source "$root/tests/lib.sh"
work=$(temp_folder checks)

echo "good database: $good_odb"
echo "cases for: $stages"
echo "work folder: $work"

# Run a check script and compare its exit status and output with the expectation
check() {
  local name=$1 outcome=$2 pattern=$3 script=$4
  shift 4
  [ "$outcome" = pass ] && outcome=0
  env "$@" $openroad "$root/scripts/$script.tcl" > "$work/$name.log" 2>&1
  expect "$name" "$outcome" "$pattern" $?
}

# Run a shell check script with arguments, in a work folder of its own
check_shell() {
  local name=$1 outcome=$2 pattern=$3 script=$4
  shift 4
  [ "$outcome" = pass ] && outcome=0
  CHEBBA_XCHECK_WORK=$work/$name timeout 1800 "$root/scripts/$script" "$@" > "$work/$name.log" 2>&1
  expect "$name" "$outcome" "$pattern" $?
}

# Run a check script on a bad input. The case only counts when the same rule
# passed on the good input, which its good pattern finds in the good log.
check_bad() {
  local name=$1 good_log=$2 good_pattern=$3 pattern=$4 script=$5
  shift 5
  if ! grep -Eq -- "$good_pattern" "$work/$good_log.log"; then
    result fail "$name" "the good run shows no '$good_pattern', so this case proves nothing"
    return
  fi
  check "$name" fail "$pattern" "$script" "$@"
}

# Make a database from the good one with a case script
mutate_odb() {
  local name=$1
  if ! CHEBBA_GOOD_ODB=$good_odb CHEBBA_BAD_ODB=$work/$name.odb \
      $openroad "$cases/$name.tcl" > "$work/$name.mutate.log" 2>&1 || [ ! -f "$work/$name.odb" ]; then
    result fail "$name" "the case script made no database (log $work/$name.mutate.log)"
    return 1
  fi
}

# Make a bad database from the good one with a case script, then check it
check_bad_odb() {
  local name=$1 good_log=$2 good_pattern=$3 pattern=$4 script=$5
  shift 5
  mutate_odb "$name" || return
  check_bad "$name" "$good_log" "$good_pattern" "$pattern" "$script" CHEBBA_ODB="$work/$name.odb" "$@"
  rm -f "$work/$name.odb"
}

# Check one floorplan rule on a bad database. The check reads the starting
# utilization from the floorplan database beside the placed one, which the
# bad database in the work folder does not have.
start_odb=$(dirname "$good_odb")/2_floorplan.odb
floorplan_case() {
  check_bad_odb "$1" floorplan_good "^PASS  $2" "^FAIL  $2" floorplan_check CHEBBA_START_ODB="$start_odb"
}

# floorplan check
check floorplan_good pass "all rules passed" floorplan_check CHEBBA_ODB="$good_odb"
check floorplan_no_database fail "does not exist" floorplan_check CHEBBA_ODB="$work/missing.odb"
# This case adds the area to the floorplan database.
placed_odb=$good_odb
good_odb=$start_odb
if mutate_odb extra_area; then
  good_odb=$placed_odb
  check_bad extra_area floorplan_good "^PASS  utilization" "^FAIL  utilization" floorplan_check \
    CHEBBA_ODB="$good_odb" CHEBBA_START_ODB="$work/extra_area.odb"
  rm -f "$work/extra_area.odb"
fi
good_odb=$placed_odb
check floorplan_no_start_database fail "2_floorplan.odb does not exist" floorplan_check \
  CHEBBA_ODB="$good_odb" CHEBBA_START_ODB="$work/2_floorplan.odb"
floorplan_case wide_die "die aspect"
floorplan_case rotate_macro "macro orientation"
floorplan_case move_macro "macro positions"
floorplan_case halo_cell "macro halo"
floorplan_case remove_pin_blockage "macro pin blockage"
floorplan_case move_pin "pin sides"
floorplan_case top_metal_pin "signal layers"
floorplan_case top_metal_wire "signal layers"
floorplan_case top_routing_layer "top routing layer"
floorplan_case plain_flop "scan flip-flops"
floorplan_case break_chain "scan chains"

# Make a database with one scan flip-flop added, its inputs tied low and its
# output open
add_flop() {
  local name=$1 source=$2 flop=$3
  if ! CHEBBA_GOOD_ODB=$source CHEBBA_BAD_ODB=$work/$name.odb CHEBBA_FLOP_NAME=$flop \
      $openroad "$root/tests/checks/added_flop.tcl" > "$work/$name.mutate.log" 2>&1 || [ ! -f "$work/$name.odb" ]; then
    result fail "$name" "the case script made no database (log $work/$name.mutate.log)"
    return 1
  fi
}

# spare flip-flops, which the chain check leaves out by name alone
spare_flop_odb=""
if add_flop floorplan_spare_flop "$good_odb" spare_g99_flop; then
  spare_flop_odb=$work/floorplan_spare_flop.odb
  check floorplan_spare_flop pass "spare flip-flops: [1-9][0-9]* \(by name spare_\*\), left out of the chains" \
    floorplan_check CHEBBA_ODB="$spare_flop_odb" CHEBBA_START_ODB="$start_odb"
fi
if add_flop floorplan_stray_flop "$good_odb" stray_scan_flop; then
  check_bad floorplan_stray_flop floorplan_good "^PASS  scan chains" "on no chain, among them stray_scan_flop" \
    floorplan_check CHEBBA_ODB="$work/floorplan_stray_flop.odb" CHEBBA_START_ODB="$start_odb"
  rm -f "$work/floorplan_stray_flop.odb"
fi

# region density
check density_good pass "every region found" region_density CHEBBA_ODB="$good_odb"
check_bad_odb remove_macro density_good "every region found" "regions cannot be found" region_density
check_bad_odb remove_channel_rows density_good "^north lane channel .*%$" "^north lane channel .*no rows" region_density

# stage report
check stages_good pass "every planned stage has endpoints" stage_report \
  CHEBBA_ODB="$good_odb" CHEBBA_STAGE_REPORT="$work/stages_good.txt"
check_bad_odb rename_stage stages_good "^cl3 +[1-9]" "no endpoint in .*cl3" stage_report
check_bad_odb stray_register stages_good "^evt1 +[1-9]" "^  stray_flop_q/" stage_report CHEBBA_STRICT_STAGES=1
check_bad cut_stage stages_good "^cl2 +[1-9]" "no endpoint in .*cl2" stage_report \
  CHEBBA_ODB="$good_odb" CHEBBA_SDC="$cases/cut_stage.sdc"
check_bad no_clock stages_good "^stage +endpoints" "cannot run" stage_report \
  CHEBBA_ODB="$good_odb" CHEBBA_SDC="$cases/no_clock.sdc"

# register fanout
# Lower the limit below the count of the register with the most loads, which
# heads the table, and expect that register among the failures. Then hide a
# register's loads behind a buffer and two inverters and expect the same count.
check fanout_all pass "^PASS: no register over" register_fanout \
  CHEBBA_ODB="$good_odb" CHEBBA_FANOUT_LIMIT=100000 CHEBBA_FANOUT_SHOW=0
read -r top_register top_loads < <(awk 'found {print; exit} /^register +loads$/ {found = 1}' "$work/fanout_all.log")
top_loads=${top_loads:-1}
top_bus=$(sed 's/\[[0-9]*\]/[*]/g' <<< "${top_register:-none}")
check_bad fanout_low_limit fanout_all "^$(literal "${top_register:-none}") +$top_loads\$" \
  "^$(literal "$top_bus") +[0-9]+ +$top_loads\$" \
  register_fanout CHEBBA_ODB="$good_odb" CHEBBA_FANOUT_LIMIT=$((top_loads - 1))
buffered_row=$(grep -m1 -E '^u_combiner\.pr_valid_q_reg +[0-9]+$' "$work/fanout_all.log")
if mutate_odb buffer_register; then
  check_bad buffer_register fanout_all "^u_combiner\.pr_valid_q_reg +[0-9]+$" "^$(literal "$buffered_row")\$" \
    register_fanout CHEBBA_ODB="$work/buffer_register.odb" CHEBBA_FANOUT_LIMIT=1 CHEBBA_FANOUT_SHOW=0
  rm -f "$work/buffer_register.odb"
fi
check fanout_no_database fail "does not exist" register_fanout CHEBBA_ODB="$work/missing.odb"
if [ -n "$spare_flop_odb" ]; then
  check fanout_spare_flop pass "^spare flip-flops: [1-9][0-9]* \(by name spare_\*\), left out of the table" \
    register_fanout CHEBBA_ODB="$spare_flop_odb" CHEBBA_FANOUT_LIMIT=100000 CHEBBA_FANOUT_SHOW=0
  rm -f "$spare_flop_odb"
fi

# clock report
if [ "$stages" = all ]; then
  cts_odb=${CHEBBA_CTS_ODB:-$root/build/flow/4_cts.odb}
  check clock_good pass "^utilization " clock_report CHEBBA_ODB="$cts_odb"
  check_bad clock_no_tree clock_good "^slow +flip-flops" "no clock tree" clock_report CHEBBA_ODB="$good_odb"
  check_bad clock_no_clock clock_good "^fast +flip-flops" "defines no clock" clock_report \
    CHEBBA_ODB="$cts_odb" CHEBBA_SDC="$cases/no_clock.sdc"

  # An added flip-flop with its clock tied low is left out only by a spare name.
  if add_flop clock_spare_flop "$cts_odb" spare_g99_flop; then
    check clock_spare_flop pass "^spare flip-flops: [1-9][0-9]* \(by name spare_\*\), off the clock tree" clock_report \
      CHEBBA_ODB="$work/clock_spare_flop.odb"
    rm -f "$work/clock_spare_flop.odb"
  fi
  if add_flop clock_unclocked_flop "$cts_odb" stray_scan_flop; then
    check_bad clock_unclocked_flop clock_good "^slow +flip-flops" "no clock arrives at stray_scan_flop/CLK" clock_report \
      CHEBBA_ODB="$work/clock_unclocked_flop.odb"
    rm -f "$work/clock_unclocked_flop.odb"
  fi
else
  echo "NOT RUN  clock report cases: they need a clock-tree database (CHEBBA_CHECK_STAGES=all)"
fi

# hand-off views
# The placed database has no routing, so it gives no GDS or SPEF.
routed_odb=${CHEBBA_ROUTED_ODB:-$root/build/flow/6_final.odb}
handoff() {
  check "$1" "$2" "$3" handoff CHEBBA_HANDOFF_DIR="$work/handoff" "${@:4}"
}
handoff handoff_lef pass "chebba_pid\.lef \(" CHEBBA_ODB="$good_odb" CHEBBA_HANDOFF_VIEW=lef
handoff handoff_netlist pass "chebba_pid\.pg\.v \(" CHEBBA_ODB="$good_odb" CHEBBA_HANDOFF_VIEW=netlist
handoff handoff_liberty_placed pass "chebba_pid_fast\.lib \(" \
  CHEBBA_ODB="$good_odb" CHEBBA_HANDOFF_VIEW=liberty CHEBBA_CORNER=fast
handoff handoff_sdc_placed pass "chebba_pid_scan_shift\.sdc \(" \
  CHEBBA_ODB="$good_odb" CHEBBA_HANDOFF_VIEW=sdc CHEBBA_MODE=scan_shift
if [ "$stages" = all ]; then
  handoff handoff_spef pass "chebba_pid_slow\.spef \(" CHEBBA_ODB="$routed_odb" CHEBBA_HANDOFF_VIEW=spef CHEBBA_CORNER=slow
  handoff handoff_gds pass "chebba_pid\.gds \(" CHEBBA_ODB="$routed_odb" CHEBBA_HANDOFF_VIEW=gds
  check_bad handoff_spef_unrouted handoff_spef "chebba_pid_slow\.spef \(" "has no routed wires" handoff \
    CHEBBA_HANDOFF_DIR="$work/handoff" CHEBBA_ODB="$good_odb" CHEBBA_HANDOFF_VIEW=spef CHEBBA_CORNER=slow
  check_bad handoff_gds_unrouted handoff_gds "chebba_pid\.gds \(" "has no routed wires" handoff \
    CHEBBA_HANDOFF_DIR="$work/handoff" CHEBBA_ODB="$good_odb" CHEBBA_HANDOFF_VIEW=gds
else
  echo "NOT RUN  routed hand-off cases: they need the final database (CHEBBA_CHECK_STAGES=all)"
fi
handoff handoff_no_corner fail "CHEBBA_CORNER must be" CHEBBA_ODB="$good_odb" CHEBBA_HANDOFF_VIEW=liberty CHEBBA_CORNER=typical

# stage report on the routed database
# Garble one line of the first net in the routed SPEF and expect the reader's
# error to stop the report.
if [ "$stages" = all ]; then
  check stages_routed pass "every planned stage has endpoints" stage_report CHEBBA_ODB="$routed_odb"
  awk '/^\*D_NET/ && !done {print; print "not a SPEF line"; done = 1; next} {print}' \
    "${routed_odb%.odb}.spef" > "$work/garbled.spef"
  check_bad stages_garbled_spef stages_routed "^cl2 +[0-9]+ +-?[0-9]" "cannot run: SPEF: " stage_report \
    CHEBBA_ODB="$routed_odb" CHEBBA_SPEF="$work/garbled.spef"
else
  echo "NOT RUN  routed stage report cases: they need the final database (CHEBBA_CHECK_STAGES=all)"
fi

# interface report on the routed database
# The garbled SPEF of the stage report cases must stop it too, and so must a
# SPEF whose capacitance is already scaled for a corner.
if [ "$stages" = all ]; then
  check interfaces_routed pass "PASS: every interface timed" interface_report CHEBBA_ODB="$routed_odb"
  check_bad interfaces_garbled_spef interfaces_routed "^evt_in +input" "cannot run: SPEF: " interface_report \
    CHEBBA_ODB="$routed_odb" CHEBBA_SPEF="$work/garbled.spef"
  sed '0,/^\*C_UNIT 1 PF$/s//*C_UNIT 1.12 PF/' "${routed_odb%.odb}.spef" > "$work/scaled.spef"
  check_bad interfaces_scaled_spef interfaces_routed "^evt_in +input" "cannot run: .* is not a nominal SPEF" \
    interface_report CHEBBA_ODB="$routed_odb" CHEBBA_SPEF="$work/scaled.spef"
  check interfaces_unrouted fail "cannot run: .*spef does not exist" interface_report CHEBBA_ODB="$good_odb"
else
  echo "NOT RUN  routed interface report cases: they need the final database (CHEBBA_CHECK_STAGES=all)"
fi

# reset assertion report
# On the placed database the fast corner, whose slack the placement leaves
# wide, serves the cases; the slow corner's slack is judged on the routed
# database. Constraints without the clear arcs leave the kept pins untimed,
# and a late rst_n makes them fail.
check reset_placed pass "^PASS: the assertion of rst_n is timed and met" reset_assertion \
  CHEBBA_ODB="$good_odb" CHEBBA_SPEF=placement CHEBBA_CORNER=fast
check_bad reset_no_clear_arcs reset_placed "^listed ports +34 +34 " "^FAIL: [0-9]+ kept pins have no constrained path" \
  reset_assertion CHEBBA_ODB="$good_odb" CHEBBA_SPEF=placement CHEBBA_CORNER=fast CHEBBA_SDC="$cases/reset_no_clear_arcs.sdc"
check_bad reset_late reset_placed "^PASS: the assertion" "^FAIL: [0-9]+ kept pins have negative slack" \
  reset_assertion CHEBBA_ODB="$good_odb" CHEBBA_SPEF=placement CHEBBA_CORNER=fast CHEBBA_SDC="$cases/reset_late.sdc"
check reset_no_corner fail "cannot run: unknown corner" reset_assertion CHEBBA_ODB="$good_odb" CHEBBA_CORNER=typical
if [ "$stages" = all ]; then
  for corner in slow typ fast; do
    check reset_routed_$corner pass "^PASS: the assertion of rst_n is timed and met" reset_assertion \
      CHEBBA_ODB="$routed_odb" CHEBBA_CORNER=$corner
  done
  check_bad reset_garbled_spef reset_routed_slow "^listed ports +34 +34 " "cannot run: SPEF: " reset_assertion \
    CHEBBA_ODB="$routed_odb" CHEBBA_SPEF="$work/garbled.spef"
  check_bad reset_scaled_spef reset_routed_slow "^listed ports +34 +34 " "cannot run: .* is not a nominal SPEF" \
    reset_assertion CHEBBA_ODB="$routed_odb" CHEBBA_SPEF="$work/scaled.spef"
else
  echo "NOT RUN  routed reset assertion cases: they need the final database (CHEBBA_CHECK_STAGES=all)"
fi

# reset X check
check_shell xcheck_good pass "^xcheck: PASS" xcheck_sim.sh "$good_odb"
if grep -Eq "^spare flip-flops: ([0-9]+) \(by name spare_\*\), left out of the scan load, \1 held in reset" \
    "$work/xcheck_good.log"; then
  result pass xcheck_spares
else
  result fail xcheck_spares "the good run does not show every spare flip-flop held in reset (log $work/xcheck_good.log)"
fi
if ! grep -q "^PASS  netlist" "$work/xcheck_good.log"; then
  result fail xcheck_untied_reset "the good run shows no '^PASS  netlist', so this case proves nothing"
elif ! python3 "$cases/xcheck_untied_reset.py" "$work/xcheck_good/netlist.v" "$work/xcheck_untied_reset.v" \
    > "$work/xcheck_untied_reset.mutate.log" 2>&1; then
  result fail xcheck_untied_reset "the case script made no netlist (log $work/xcheck_untied_reset.mutate.log)"
else
  check_shell xcheck_untied_reset fail "reset asserted: res_valid is x" xcheck_sim.sh "$work/xcheck_untied_reset.v"
fi
if grep -q "^PASS  netlist" "$work/xcheck_good.log"; then
  CHEBBA_XCHECK_SHIFT=8 check_shell xcheck_short_load fail "scan load: scan_out is .*x" xcheck_sim.sh \
    "$work/xcheck_good/netlist.v"
else
  result fail xcheck_short_load "the good run shows no '^PASS  netlist', so this case proves nothing"
fi
check_shell xcheck_no_netlist fail "cannot run: .* does not exist" xcheck_sim.sh "$work/missing.v"

# build comparison
for variant in stamps shape cut missing; do
  python3 "$cases/build_pair.py" "$work/builds_$variant/first" "$work/builds_$variant/second" $variant
done
check_shell builds_stamps pass "^PASS: the 3 views are the same" compare_builds.py \
  "$work/builds_stamps/first" "$work/builds_stamps/second"
check_shell builds_shape fail "^FAIL  6_final.gds: record 9 differs" compare_builds.py \
  "$work/builds_shape/first" "$work/builds_shape/second"
check_shell builds_cut fail "cannot run: .*6_final.gds: record 4" compare_builds.py \
  "$work/builds_cut/first" "$work/builds_cut/second"
check_shell builds_missing fail "cannot run: .*6_final.v does not exist" compare_builds.py \
  "$work/builds_missing/first" "$work/builds_missing/second"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
