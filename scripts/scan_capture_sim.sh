#!/usr/bin/env bash
# Scan capture simulation of a stitched netlist: scripts/scan_capture_sim.sh [--mutate[=GATE]] NETLIST.v
set -u

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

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

project=$(readlink -f "$(dirname "$0")/..")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
work=${SCAN_WORK:-$project/build/scan/capture}
patterns=${SCAN_PATTERNS:-4}
mkdir -p "$work" || fail "can't create $work"
for tool in iverilog vvp python3 perl; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
for model in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$cells/empty.v"; do
  [ -r "$model" ] || fail "cell model $model is missing"
done

# The kit has models for RVT cells only, and threshold flavour does not change function.
sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" || fail "can't copy the netlist"

if [ -n "$mutate" ]; then
  GATE=$mutate perl -0pi -e '$count = s/(ICG\w+\s+\\?\Q$ENV{GATE}\E\s*\([^;]*?\.SE\()[^)]*\)/$1test_mode)/s; END { exit($count ? 0 : 1) }' \
    "$work/netlist.v" || fail "no clock gate $mutate with an SE pin in $netlist"
  echo "mutated: SE of $mutate on test_mode"
fi

# chains, clock gates and the flops behind them, from the netlist's connections
python3 "$project/tests/scan/scan_capture.py" "$work/netlist.v" "$work/capture.svh" || fail "can't trace $netlist"

# The flops come from our own model file, so the kit's versions are left out.
own_flops=$(grep -oE '^module \w+' "$project/tests/scan/asap7_flops.v" | awk '{print $2}' | paste -sd'|')
awk -v skip="^($own_flops)\$" '
  /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name ~ skip) }
  !dropping { print }
  /^endmodule/ { dropping = 0 }
' "$cells"/asap7sc7p5t_SEQ_RVT_*.v > "$work/seq_cells.v" || fail "can't filter the sequential cell models"

iverilog -g2012 -o "$work/scan_capture.vvp" -s scan_capture_tb -I "$work" \
  "$project/tests/scan/scan_capture_tb.sv" \
  "$work/netlist.v" \
  "$project/macros/fakeregfile_128x64.sv" \
  "$project/tests/scan/asap7_flops.v" \
  "$work/seq_cells.v" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v \
  "$cells/empty.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compilation failed, see $work/compile.log"; }

timeout 3600 vvp -n "$work/scan_capture.vvp" +patterns="$patterns" > "$work/sim.log" 2>&1
status=$?
grep -E '^(pattern|gate|gates|root|captured)' "$work/sim.log"
[ $status -eq 0 ] || fail "simulator exited with $status, see $work/sim.log"
last=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)
[ -n "$last" ] || fail "the testbench gave no verdict, see $work/sim.log"
echo "$last"
[ "$last" = "SCAN PASS" ] || exit 1
