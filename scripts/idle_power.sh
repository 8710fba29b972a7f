#!/usr/bin/env bash
# Idle power and clock-gate coverage: scripts/idle_power.sh [NETLIST.v PARASITICS.spef | PLACED.odb]
set -u

fail() {
  echo "IDLE FAIL: $*"
  exit 1
}

project=$(readlink -f "$(dirname "$0")/..")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
results=$project/build/flow/results/asap7/firenze_msu/base
threads=2
idle_limit_pct=15
gated_limit_pct=90
annotated_limit_pct=95

for tool in verilator openroad python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# design under measurement
if [ $# -eq 0 ]; then
  if [ -r "$results/6_final.v" ] && [ -r "$results/6_final.spef" ]; then
    set -- "$results/6_final.v" "$results/6_final.spef"
  elif [ -r "$results/3_place.odb" ]; then
    set -- "$results/3_place.odb"
  else
    fail "no 6_final.v with 6_final.spef, and no 3_place.odb, under $results"
  fi
fi
case "$1" in
  *.odb)
    [ $# -eq 1 ] || fail "a database takes no parasitics file"
    label=$(basename "$1" .odb)
    ;;
  *.v)
    [ $# -eq 2 ] || fail "a netlist needs its SPEF"
    label=$(basename "$1" .v)
    ;;
  *)
    fail "unknown design file $1"
    ;;
esac
for file in "$@"; do
  [ -r "$file" ] || fail "can't read $file"
done

work=${IDLE_POWER_WORK:-$project/build/power/$label}
mkdir -p "$work" || fail "can't create $work"
rm -rf "$work"/*.vcd "$work"/*.power.* "$work"/*.annotation.txt "$work"/*.log

# Inputs are copied first, since the flow may rewrite its results during the run.
design_env=()
if [ $# -eq 1 ]; then
  cp "$1" "$work/design.odb" || fail "can't copy $1"
  echo "design: $1, parasitics estimated from placement"
  echo "read_db $work/design.odb
write_verilog $work/netlist.v" > "$work/write_netlist.tcl"
  openroad -exit -no_init -no_splash -threads $threads "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "can't write the netlist of $1, see $work/write_netlist.log"
  design_env=(POWER_ODB="$work/design.odb")
else
  cp "$1" "$work/netlist.v" || fail "can't copy $1"
  cp "$2" "$work/design.spef" || fail "can't copy $2"
  echo "design: $1, parasitics from $2"
  design_env=(POWER_NETLIST="$work/netlist.v" POWER_SPEF="$work/design.spef")
fi

# bench run and clock period, as design.json gives them
read -r bench_top bench_args period_ns bench_files < <(cd "$project" && python3 -c '
import json
design = json.load(open("design.json"))
bench = design["bench"]
workload = [p for p in bench["plusargs"] if "test=workload" in p]
print(bench["top"], workload[0].replace(" ", ","), design["clocks"][0]["period_ns"], " ".join(bench["files"]))
') || fail "can't read the bench from design.json"
[ -n "$bench_files" ] || fail "design.json has no workload run"
run_args=(${bench_args//,/ } +period_ns=$period_ns)
rtl_files=$(cd "$project" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# windows from the RTL run
# The netlist run must print the same figures, so the windows fall on the same cycles.
rtl_dir=$project/build/power/rtl
mkdir -p "$rtl_dir"
rtl_sources=($rtl_files $bench_files macros/fakeregfile_128x64.sv tests/power/asap7_icg.v)
rtl_binary=$rtl_dir/obj/V$bench_top
if [ ! -x "$rtl_binary" ] || [ -n "$(cd "$project" && find "${rtl_sources[@]}" -newer "$rtl_binary")" ]; then
  (cd "$project" && verilator --binary --timing -j $threads -Wno-fatal --timescale 1ns/1ps \
    --top-module "$bench_top" -Mdir "$rtl_dir/obj" "${rtl_sources[@]}") > "$rtl_dir.log" 2>&1 \
    || fail "the RTL bench does not build, see $rtl_dir.log"
fi
(cd "$project" && timeout 600 "$rtl_binary" "${run_args[@]}") > "$work/rtl_run.log" 2>&1 \
  || fail "the RTL workload run failed, see $work/rtl_run.log"
[ "$(tail -n 20 "$work/rtl_run.log" | grep -c '^BENCH PASS')" -eq 1 ] || fail "the RTL workload run did not pass, see $work/rtl_run.log"

figure() {
  grep -E "^FIGURE $1 " "$2" | tail -1 | awk '{print $3}'
}
for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
  value=$(figure $name "$work/rtl_run.log")
  [ -n "$value" ] || fail "the workload run prints no FIGURE $name"
  declare "$name=$value"
done
echo "windows: full load $full_start_ns to $full_end_ns ns, idle $idle_start_ns to $idle_end_ns ns"

# netlist simulation
# The kit models only RVT cells and flavour does not change function. Every ICG size
# takes the ICGx1 model.
sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g; s/\bICGx[0-9p]+(DC)?_ASAP7_75t_R\b/ICGx1_ASAP7_75t_R/g' \
  "$work/netlist.v" > "$work/sim_netlist.v" || fail "can't copy the netlist for simulation"
cells=$flow_home/platforms/asap7/verilog/stdcell
libs=$flow_home/platforms/asap7/lib/NLDM
python3 "$project/tests/power/liberty_cells.py" "$work/cells.v" "$libs"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_nldm_2*.lib.gz \
  || fail "can't write the cell models"
models=("$work/cells.v" "$project/tests/scan/asap7_flops.v" "$project/tests/power/asap7_icg.v" "$cells/empty.v")
missing=$(grep -oE '^\s*\w+_ASAP7_75t_R\b' "$work/sim_netlist.v" | sort -u | while read -r cell; do
  grep -qE "^module $cell\b" "${models[@]}" || echo "$cell"
done)
[ -z "$missing" ] || fail "no simulation model for: $missing"

rm -rf "$work/obj"
# A flat netlist gives a few huge functions, so they are split and compiled at a low
# optimisation level. That keeps the build near ten minutes on two threads.
(cd "$project" && verilator --cc --exe --build -j $threads --timing --trace --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --output-groups 0 --output-split-cfuncs 2000 --output-split-ctrace 2000 \
  --top-module "$bench_top" --prefix Vpower_bench -Mdir "$work/obj" \
  $bench_files "$work/sim_netlist.v" macros/fakeregfile_128x64.sv "${models[@]}" \
  tests/power/power_main.cpp) > "$work/build.log" 2>&1 \
  || fail "the netlist bench does not build, see $work/build.log"

(cd "$project" && timeout 3600 "$work/obj/Vpower_bench" "${run_args[@]}" \
  "+window=$work/full.vcd:$full_start_ns:$full_end_ns" \
  "+window=$work/idle.vcd:$idle_start_ns:$idle_end_ns") > "$work/netlist_run.log" 2>&1 \
  || fail "the netlist workload run failed, see $work/netlist_run.log"
[ "$(tail -n 20 "$work/netlist_run.log" | grep -c '^BENCH PASS')" -eq 1 ] || fail "the netlist workload run did not pass, see $work/netlist_run.log"
for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
  [ "$(figure $name "$work/netlist_run.log")" = "${!name}" ] \
    || fail "the netlist run gives $name $(figure $name "$work/netlist_run.log"), the RTL run ${!name}"
done
for window in full idle; do
  [ -s "$work/$window.vcd" ] || fail "no activity was written for the $window window"
done

# power of each window and gated flops
env PROJECT_DIR="$project" FLOW_HOME="$flow_home" POWER_OUT="$work" "${design_env[@]}" \
  timeout 3600 openroad -exit -no_init -no_splash -threads $threads "$project/tests/power/idle_power.tcl" \
  > "$work/power.log" 2>&1 || fail "the power analysis failed, see $work/power.log"
grep -q '^RESULT done 1' "$work/power.log" || fail "the power analysis stopped early, see $work/power.log"
grep -E '^(clocks:|ungated flops)' "$work/power.log"

# verdict
verdict=$(python3 "$project/tests/power/idle_verdict.py" "$work" $idle_limit_pct $gated_limit_pct $annotated_limit_pct $period_ns 2>&1)
status=$?
echo "$verdict"
echo "$verdict" | tail -n 1 | grep -qE '^IDLE (PASS|FAIL)' || fail "no verdict from the power results in $work"
exit $status
