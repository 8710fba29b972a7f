#!/usr/bin/env bash
# Port trace of the current RTL against the first passing revision, cycle by cycle.
# Usage: scripts/check_identity.sh [reference tag] [RTL tree to test]
set -euo pipefail

reference=${1:?reference revision}
tree=${2:-.}
root=$(pwd)
out=${IDENTITY_OUT:-build/identity}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rm -rf "$out"
mkdir -p "$out/reference"

# reference sources from the tag
git archive "$reference" rtl macros design.json | tar -x -C "$out/reference"

trace() {
  local source=$1
  local name=$2
  local files
  files=$(python3 -c "import json,sys; print(' '.join('$source/' + f for f in json.load(open('$source/design.json'))['files']))")
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -Mdir "$out/$name.obj" $files "$source/macros/fakeregfile_128x64.sv" "$cell_models" \
    "$root/tests/identity/identity_tb.sv" --top-module identity_tb > "$out/$name.build.log" 2>&1
  "$out/$name.obj/Videntity_tb" | grep -E '^[0-9]+ ' > "$out/$name.trace"
}

trace "$out/reference" reference
trace "$tree" current

lines=$(wc -l < "$out/current.trace")
if [ "$lines" -lt 20000 ]; then
  echo "IDENTITY FAIL: trace of $lines cycles, expected 20000"
  exit 1
fi

if ! cmp -s "$out/reference.trace" "$out/current.trace"; then
  first=$(diff "$out/reference.trace" "$out/current.trace" | head -3 || true)
  echo "IDENTITY FAIL: ports differ from $reference"
  echo "$first"
  exit 1
fi

echo "IDENTITY PASS: $lines cycles equal to $reference"
