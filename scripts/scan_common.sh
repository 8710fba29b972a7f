# Shared steps of the scan simulations, sourced by scan_shift_sim.sh and scan_capture_sim.sh

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# tools, cell models and the netlist in RVT in $work
scan_prepare() {
  local netlist=$1
  shift
  project=$(readlink -f "$(dirname "${BASH_SOURCE[0]}")/..")
  flow_home=${FLOW_HOME:-/opt/orfs/flow}
  cells=$flow_home/platforms/asap7/verilog/stdcell
  mkdir -p "$work" || fail "can't create $work"
  for tool in iverilog vvp python3 "$@"; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
  done
  for model in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$cells/empty.v"; do
    [ -r "$model" ] || fail "cell model $model is missing"
  done

  # The kit has models for RVT cells only, and threshold flavour does not change function.
  sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" || fail "can't copy the netlist"
}

# compile and run the bench TOP, print the lines matching SHOW, and pass on its verdict
scan_simulate() {
  local top=$1 limit=$2 show=$3
  shift 3

  # The flops come from our own model file, so the kit's versions are left out.
  local own_flops
  own_flops=$(grep -oE '^module \w+' "$project/tests/scan/asap7_flops.v" | awk '{print $2}' | paste -sd'|')
  awk -v skip="^($own_flops)\$" '
    /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name ~ skip) }
    !dropping { print }
    /^endmodule/ { dropping = 0 }
  ' "$cells"/asap7sc7p5t_SEQ_RVT_*.v > "$work/seq_cells.v" || fail "can't filter the sequential cell models"

  iverilog -g2012 -o "$work/$top.vvp" -s "$top" -I "$work" \
    "$project/tests/scan/$top.sv" \
    "$work/netlist.v" \
    "$project/macros/fakeregfile_128x64.sv" \
    "$project/tests/scan/asap7_flops.v" \
    "$work/seq_cells.v" \
    "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v \
    "$cells/empty.v" \
    > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compilation failed, see $work/compile.log"; }

  timeout "$limit" vvp -n "$work/$top.vvp" "$@" > "$work/sim.log" 2>&1
  local status=$?
  grep -E "$show" "$work/sim.log"
  [ $status -eq 0 ] || fail "simulator exited with $status, see $work/sim.log"
  local last
  last=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -1)
  [ -n "$last" ] || fail "the testbench gave no verdict, see $work/sim.log"
  echo "$last"
  [ "$last" = "SCAN PASS" ] || exit 1
}
