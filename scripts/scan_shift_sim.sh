#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: scripts/scan_shift_sim.sh NETLIST.v
set -u
source "$(dirname "$0")/scan_common.sh"

netlist=${1:-}
[ -n "$netlist" ] && [ -r "$netlist" ] || fail "no readable netlist given"
netlist=$(readlink -f "$netlist")

work=${SCAN_WORK:-$(readlink -f "$(dirname "$0")/..")/build/scan/shift}
scan_prepare "$netlist"

# chain lengths and polarity from the netlist's connections
python3 "$project/tests/scan/scan_chains.py" "$work/netlist.v" "$work/chains.svh" || fail "chains are broken in $netlist"

scan_simulate scan_shift_tb 1800 '^chain'
