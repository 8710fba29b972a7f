#!/usr/bin/env bash
# Four-state reset check of the synthesized netlist: scripts/reset_xcheck.sh [NETLIST.v]
set -u

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

project=$(readlink -f "$(dirname "$0")/..")
netlist=${1:-$project/build/flow/results/asap7/firenze_msu/base/1_2_yosys.v}
[ -r "$netlist" ] || fail "netlist $netlist is not readable"
netlist=$(readlink -f "$netlist")

flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
work=${XCHECK_WORK:-$project/build/scan/xcheck}
mkdir -p "$work" || fail "can't create $work"
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
for model in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$cells/empty.v"; do
  [ -r "$model" ] || fail "cell model $model is missing"
done

# Icarus can't read the RTL (msu_node declares a localparam of a struct type), so the check
# runs on the netlist. The kit has RVT models only, and the flavour does not change function.
sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" || fail "can't copy the netlist"

# The flops come from our own model file, so the kit's versions are left out.
flop_models=$project/tests/scan/asap7_flops.v
own_flops=$(grep -oE '^module \w+' "$flop_models" | awk '{print $2}' | paste -sd'|')
awk -v skip="^($own_flops)\$" '
  /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name ~ skip) }
  !dropping { print }
  /^endmodule/ { dropping = 0 }
' "$cells"/asap7sc7p5t_SEQ_RVT_*.v > "$work/seq_cells.v" || fail "can't filter the sequential cell models"

iverilog -g2012 -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$project/tests/xcheck/reset_xcheck_tb.sv" \
  "$work/netlist.v" \
  "$project/macros/fakeregfile_128x64.sv" \
  "$flop_models" \
  "$work/seq_cells.v" \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v \
  "$cells/empty.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compilation failed, see $work/compile.log"; }

timeout 1200 vvp -n "$work/reset_xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
grep -vE '^(XCHECK|.*\$finish)' "$work/sim.log" | head -20
[ $status -eq 0 ] || fail "simulator exited with $status, see $work/sim.log"
last=$(grep -E '^XCHECK (PASS|FAIL)' "$work/sim.log" | tail -1)
[ -n "$last" ] || fail "the testbench gave no verdict, see $work/sim.log"
echo "$last"
[ "$last" = "XCHECK PASS" ] || exit 1
