#!/usr/bin/env bash
# Our own sign-off checks on the final design; a miss passes only while signoff/pending lists it
set -u
cd "$(dirname "$0")/.."

results=${RESULTS:-build/flow/results/asap7/firenze_msu/base}
# Revision B's ECO database has no synthesis or floorplan stage of its own: its make file
# names revision A's, which sized and drew the outline, and its patched tree for the identity.
synth_odb=${SYNTH_ODB:-$results/1_synth.odb}
floorplan_odb=${FLOORPLAN_ODB:-$results/2_floorplan.odb}
identity_tree=${IDENTITY_TREE:-.}
reference=${IDENTITY_REFERENCE:?reference revision of the identity check}
pending=signoff/pending
log=${OWN_CHECKS_LOG:-build/own_checks}
mkdir -p "$log"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

listed() {
  [ -r "$pending" ] && grep -Eq "^$1([[:space:]]|$)" "$pending"
}

failures=0
run_check() {
  local key=$1
  shift
  if "$@" > "$log/$key.log" 2>&1; then
    echo "PASS  $key: $(tail -1 "$log/$key.log")"
  elif listed "$key"; then
    echo "OPEN  $key (pending): $(tail -1 "$log/$key.log")"
  else
    echo "FAIL  $key: $(tail -1 "$log/$key.log")"
    failures=$((failures + 1))
  fi
}

echo "NOTE  flat timing: the design is one level, so the signoff command's timing is the flat timing"

# final netlist for the simulations
# A netlist left from an earlier run must not stand in for a missing database.
rm -f "$log/final.v"
openroad -exit -no_init -threads 1 <(printf 'read_db %s\nwrite_verilog %s\n' "$results/6_final.odb" "$log/final.v") \
  > "$log/write_netlist.log" 2>&1 || echo "no final netlist written, see $log/write_netlist.log"

run_check scan_shift env SCAN_WORK="$log/scan_shift" bash scripts/scan_shift_sim.sh "$log/final.v"
run_check scan_capture env SCAN_WORK="$log/scan_capture" bash scripts/scan_capture_sim.sh "$log/final.v"
run_check reset_xcheck env XCHECK_WORK="$log/reset_xcheck" bash scripts/reset_xcheck.sh "$log/final.v"

# Power takes the flow's netlist with the parasitics extracted from it, at the typical corner.
run_check idle_power env IDLE_POWER_WORK="$log/idle_power" \
  bash scripts/idle_power.sh "$results/6_final.v" "$results/6_final.spef"

run_check slvt_share env FINAL_ODB="$results/6_final.odb" \
  openroad -exit -no_init -threads 1 scripts/check_slvt.tcl
run_check utilization env FINAL_ODB="$results/6_final.odb" SYNTH_ODB="$synth_odb" \
  openroad -exit -no_init -threads 1 scripts/check_utilization.tcl
run_check identity env IDENTITY_OUT="$log/identity" bash scripts/check_identity.sh "$reference" "$identity_tree"
run_check floorplan env PLACED_ODB="$results/6_final.odb" FLOORPLAN_ODB="$floorplan_odb" FLOW_CONFIG=flow/config.mk \
  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
run_check placed env PLACED_ODB="$results/6_final.odb" openroad -exit -no_init -threads 1 scripts/check_placed.tcl

if [ "$failures" -gt 0 ]; then
  echo "OWN CHECKS FAIL: $failures"
  exit 1
fi
echo "OWN CHECKS DONE"
