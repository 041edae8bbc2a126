#!/usr/bin/env bash
# Builds the tile bench on a scratch copy of HEAD with one patch of this
# folder applied, runs some tile cases, and prints the first errors of each.
# Usage: tests/edge_choice/run.sh PATCH [TEST...]   (from the repository root)
set -u
patch_file=$(realpath "$1")
shift
tests=("${@:-random}")
name=$(basename "$patch_file" .patch)
root=$(pwd)
scratch=$root/build/scratch/$name

rm -rf "$scratch"
mkdir -p "$scratch"
git archive HEAD | tar x -C "$scratch"
(cd "$scratch" && patch -p1 --quiet < "$patch_file") || { echo "FAIL: $name does not apply"; exit 1; }

# BUILD
cd "$scratch"
mkdir -p build/bench
make --no-print-directory -s build/bench/icg_model.v
files=$(python3 -c 'import json; d = json.load(open("designs/gat_tile.json")); print(" ".join(d["files"]))')
bench="tb/gat_edge_choice_check.sv tb/gat_edge_choice_bind.sv $(python3 -c 'import json; d = json.load(open("designs/gat_tile.json")); print(" ".join(d["bench"]["files"]))')"
verilator --binary --timing -Wno-fatal -j "${BUILD_JOBS:-1}" --top-module gat_tile_tb -Mdir build/bench/gat_tile \
  -o Vgat_tile_tb $files rtl/models/*.v build/bench/icg_model.v $bench > build/bench/build.log 2>&1 \
  || { tail -20 build/bench/build.log; echo "FAIL: $name does not build"; exit 1; }

# RUNS
# Every error is printed, not only the first, to see which checks fire.
caught=0
for test in "${tests[@]}"; do
  log=build/bench/$test.log
  timeout 300 build/bench/gat_tile/Vgat_tile_tb +test=$test +verilator+error+limit+20 > "$log" 2>&1
  if grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "$name $test: passes"
  else
    echo "$name $test: fails"
    caught=1
  fi
  grep -E '%Error|ERROR' "$log" | grep -v 'Verilog \$stop' | head -n 4
done
[ $caught = 1 ] && echo "CAUGHT $name" || echo "MISSED $name"
