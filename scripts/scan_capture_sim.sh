#!/usr/bin/env bash
# Scan capture simulation of a stitched netlist: scripts/scan_capture_sim.sh [--mutate[=GATE]] NETLIST.v
set -u
source "$(dirname "$0")/scan_common.sh"

# With --mutate the check runs on a copy in which one clock gate's SE is on test_mode, and
# must then fail.
mutate=""
netlist=""
for argument in "$@"; do
  case $argument in
    --mutate) mutate=u_gate_tree.u_icg ;;
    --mutate=*) mutate=${argument#--mutate=} ;;
    -*) fail "unknown option $argument" ;;
    *) netlist=$argument ;;
  esac
done
[ -n "$netlist" ] && [ -r "$netlist" ] || fail "no readable netlist given"
netlist=$(readlink -f "$netlist")

work=${SCAN_WORK:-$(readlink -f "$(dirname "$0")/..")/build/scan/capture}
patterns=${SCAN_PATTERNS:-4}
scan_prepare "$netlist" perl

if [ -n "$mutate" ]; then
  GATE=$mutate perl -0pi -e '$count = s/(ICG\w+\s+\\?\Q$ENV{GATE}\E\s*\([^;]*?\.SE\()[^)]*\)/$1test_mode)/s; END { exit($count ? 0 : 1) }' \
    "$work/netlist.v" || fail "no clock gate $mutate with an SE pin in $netlist"
  echo "mutated: SE of $mutate on test_mode"
fi

# chains, clock gates and the flops behind them, from the netlist's connections
python3 "$project/tests/scan/scan_capture.py" "$work/netlist.v" "$work/capture.svh" || fail "can't trace $netlist"

scan_simulate scan_capture_tb 3600 '^(pattern|gate|gates|root|captured)' +patterns="$patterns"
