#!/usr/bin/env bash
# Revision B probe (eco/shortcut_probe.sv): first its self-test on a bad input, where it must
# count one miss, then the revision B bench on the patched RTL with the probe bound to every
# tree node, where every test must pass, the enable must change at the nodes, and no node
# may decide between two records in the cycle after a change.
#
# usage: scripts/revb_probe.sh TREE OUT
set -euo pipefail
tree=${1:?usage: revb_probe.sh TREE OUT}
out=${2:?usage: revb_probe.sh TREE OUT}
rm -rf "$out"
mkdir -p "$out"

verilate() {
  local dir=$1 top=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --Mdir "$dir" --top-module "$top" -o run "$@" > "$dir.log" 2>&1 \
    || { tail -20 "$dir.log"; echo "PROBE FAIL: $top does not build"; exit 1; }
}

verilate "$out/selftest" msu_shortcut_probe_selftest eco/shortcut_probe.sv eco/shortcut_probe_selftest.sv
"$out/selftest/run" > "$out/selftest.txt" 2>&1
cat "$out/selftest.txt"
grep -q "SELFTEST PASS" "$out/selftest.txt" || { echo "PROBE FAIL: the self-test"; exit 1; }

rtl=$(python3 -c "import json, sys; print(' '.join('$tree/' + f for f in json.load(open('$tree/design.json'))['files']))")
verilate "$out/bench" firenze_msu_tb tests/power/asap7_icg.v macros/fakeregfile_128x64.sv $rtl \
  "$tree/tb/msu_tb_pkg.sv" "$tree/tb/firenze_msu_tb.sv" eco/shortcut_probe.sv eco/shortcut_probe_bind.sv

# every test of the bench's list, both passes (SHORTCUT clear, then set)
python3 -c "import json; print('\n'.join(json.load(open('$tree/design.json'))['bench']['plusargs']))" \
  > "$out/tests.txt"
status=0
index=0
while read -r args; do
  index=$((index + 1))
  log="$out/test_$index.txt"
  # shellcheck disable=SC2086
  "$out/bench/run" $args > "$log" 2>&1 || true
  summary=$(grep "^PROBE shortcut" "$log" || echo "PROBE shortcut: no report")
  verdict=$(grep -c "BENCH PASS" "$log" || true)
  echo "$args: bench $([ "$verdict" -gt 0 ] && echo PASS || echo FAIL); $summary"
  [ "$verdict" -gt 0 ] || status=1
  if ! grep -q "^PROBE shortcut: [1-9][0-9]* enable changes seen at the nodes, 0 decisions" "$log"; then
    status=1
  fi
done < "$out/tests.txt"
if [ $status -ne 0 ]; then
  echo "PROBE FAIL"
  exit 1
fi
echo "PROBE PASS"
