#!/usr/bin/env bash
# Builds the top bench on a scratch copy of HEAD with release 1.2's dealer cap
# and one broken cap of this folder applied (or none), runs some top cases,
# and prints the first errors of each.
# Usage: tests/dealer_cap/run.sh PATCH|none [TEST...]   (from the repository root)
set -u
if [ "$1" = none ]; then
  patch_file=
  name=intact
else
  patch_file=$(realpath "$1")
  name=$(basename "$patch_file" .patch)
fi
shift
tests=("${@:-degree}")
root=$(pwd)
scratch=$root/build/scratch/dealer_cap/$name$([ "${NO_CAP_CHECK:-0}" = 1 ] && echo -alone)

rm -rf "$scratch"
mkdir -p "$scratch"
git archive HEAD | tar x -C "$scratch"
cd "$scratch"
patch -p1 --quiet < eco/release12/dealer_cap.patch || { echo "FAIL: the dealer cap does not apply"; exit 1; }
if [ -n "$patch_file" ]; then
  patch -p1 --quiet < "$patch_file" || { echo "FAIL: $name does not apply"; exit 1; }
fi

# BUILD
mkdir -p build/bench
make --no-print-directory -s build/bench/icg_model.v
files=$(python3 -c 'import json; d = json.load(open("designs/gat_top.json")); print(" ".join(d["files"]))')
# NO_CAP_CHECK=1 leaves the cap checker out, to see what the bench's own
# checks catch.
checks="tb/gat_edge_choice_check.sv tb/gat_edge_choice_bind.sv"
[ "${NO_CAP_CHECK:-0}" = 1 ] || checks="$checks tb/gat_dealer_cap_check.sv tb/gat_dealer_cap_bind.sv"
bench=$(python3 -c 'import json; d = json.load(open("designs/gat_top.json")); print(" ".join(d["bench"]["files"]))')
verilator --binary --timing -Wno-fatal -j "${BUILD_JOBS:-4}" --top-module gat_top_tb -Mdir build/bench/gat_top \
  -o Vgat_top_tb $files rtl/models/*.v build/bench/icg_model.v $checks $bench > build/bench/build.log 2>&1 \
  || { tail -20 build/bench/build.log; echo "FAIL: $name does not build"; exit 1; }

# RUNS
# A run that stops at its time limit counts as failing, as a deadlock.
caught=0
for test in "${tests[@]}"; do
  log=build/bench/$test.log
  timeout 300 build/bench/gat_top/Vgat_top_tb +test=$test +period_ns=0.909 +verilator+error+limit+20 > "$log" 2>&1
  code=$?
  if [ $code = 0 ] && grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "$name $test: passes"
  else
    [ $code = 124 ] && echo "$name $test: fails (time limit)" || echo "$name $test: fails"
    caught=1
  fi
  grep -E '%Error|ERROR' "$log" | grep -v 'Verilog \$stop' | sed 's/Assertion failed in [^ ]* //' | cut -c 1-200 | head -n 3
done
if [ "$name" = intact ]; then
  [ $caught = 1 ] && echo "FAILS intact" || echo "PASSES intact"
else
  [ $caught = 1 ] && echo "CAUGHT $name" || echo "MISSED $name"
fi
