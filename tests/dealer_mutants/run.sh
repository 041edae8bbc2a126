#!/usr/bin/env bash
set -u
if [ $# -lt 2 ]; then
  echo "usage: tests/dealer_mutants/run.sh release13|rtl PATCH|none [TEST...]"
  exit 2
fi
release=$1
case $release in
  release13) releases="eco/release12/dealer_cap.patch eco/release13/regs_reset.patch" ;;
  rtl) releases= ;;
  *) echo "FAIL: no RTL named $release"; exit 1 ;;
esac
if [ "$2" = none ]; then
  patch_file=
  name=intact
else
  patch_file=$(realpath "$2")
  name=$(basename "$patch_file" .patch)
fi
shift 2
tests=("${@:-starve}")
root=$(pwd)
scratch=$root/build/scratch/dealer_mutants/$release/$name

# SCRATCH COPY
rm -rf "$scratch"
mkdir -p "$scratch"
git archive HEAD | tar x -C "$scratch"
cd "$scratch"
for patch in $releases $patch_file; do
  patch -p1 --quiet -F0 < "$patch" || { echo "FAIL: $(basename "$patch") does not apply to $release"; exit 1; }
done

# BUILD
# The RTL's assertions are left out, so a fault must show at the ports, as
# in sign-off's mutant runs. The probe only prints the record credits.
mkdir -p build/bench
make --no-print-directory -s build/bench/icg_model.v > /dev/null || { echo "FAIL: no clock gate model for $name on $release"; exit 1; }
files=$(python3 -c 'import json; d = json.load(open("designs/gat_top.json")); print(" ".join(d["files"]))')
bench=$(python3 -c 'import json; d = json.load(open("designs/gat_top.json")); print(" ".join(d["bench"]["files"]))')
verilator --binary --timing --no-assert -Wno-fatal -j "${BUILD_JOBS:-4}" --top-module gat_top_tb -Mdir build/bench/gat_top \
  -o Vgat_top_tb $files rtl/models/*.v build/bench/icg_model.v tests/dealer_mutants/gat_record_credit_probe.sv $bench \
  > build/bench/build.log 2>&1 \
  || { tail -20 build/bench/build.log; echo "FAIL: $name does not build on $release"; exit 1; }

# RUNS
# A run that stops at its time limit counts as failing, as a deadlock.
caught=0
for test in "${tests[@]}"; do
  log=build/bench/$test.log
  timeout 300 build/bench/gat_top/Vgat_top_tb +test=$test +period_ns=0.909 > "$log" 2>&1
  code=$?
  if [ $code = 0 ] && grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' \
     && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    echo "$name $release $test: passes"
  else
    [ $code = 124 ] && echo "$name $release $test: fails (time limit)" || echo "$name $release $test: fails"
    caught=1
  fi
  grep '^- record credits' "$log" || echo "- record credits: no probe line"
  grep -E '%Error|ERROR' "$log" | cut -c 1-160 | head -n 3
done
if [ "$name" = intact ]; then
  [ $caught = 1 ] && echo "FAILS intact on $release" || echo "PASSES intact on $release"
else
  [ $caught = 1 ] && echo "CAUGHT $name on $release" || echo "MISSED $name on $release"
fi
