#!/usr/bin/env bash
# Applies eco/release12/dealer_cap.patch to a scratch copy of HEAD and runs
# the directed dealer cases, then the top bench's runs with the cap checker
# and the estimate probe bound in. A further patch, applied after the cap's,
# gives a broken cap.
# Usage: tests/dealer_cap_review/run.sh [unit|top|all] [PATCH]   (from the repository root)
set -u
what=${1:-all}
mutant=${2:-}
root=$(pwd)
name=dealer_cap_review${mutant:+_$(basename "$mutant" .patch)}
scratch=$root/build/scratch/$name
jobs=${BUILD_JOBS:-4}

# Cases that fail on the cap as patched, with their finding in the design
# review. They stay in and are counted as failures.
listed_misses="choice_gap:D2"

rm -rf "$scratch"
mkdir -p "$scratch"
git archive HEAD | tar x -C "$scratch"
cd "$scratch"
patch -p1 --quiet < eco/release12/dealer_cap.patch || { echo "FAIL: the cap patch does not apply"; exit 1; }
if [ -n "$mutant" ]; then
  patch -p1 --quiet < "$root/$mutant" || { echo "FAIL: $mutant does not apply"; exit 1; }
fi
mkdir -p build/bench
make --no-print-directory -s build/bench/icg_model.v
checks="tb/gat_dealer_cap_check.sv tb/gat_dealer_cap_bind.sv"
passed=0
failed=0
missed=""

miss_of() {
  for entry in $listed_misses; do
    [ "${entry%%:*}" = "$1" ] && { echo "${entry#*:}"; return; }
  done
}

# DIRECTED CASES
# Each run prints one CASE line for each of its cases. CHECKER=0 leaves the
# cap checker out, to see what the cases alone catch.
if [ "${CHECKER:-1}" = 0 ]; then
  unit_checks=""
else
  unit_checks=$checks
fi
if [ "$what" != top ]; then
  verilator --binary --timing -Wno-fatal -j "$jobs" --top-module gat_dealer_cap_review_tb -Mdir build/unit -o Vunit \
    rtl/gat_pkg.sv rtl/gat_clock_gate.sv rtl/gat_dealer_choice.sv rtl/gat_dealer.sv rtl/gat_batch.sv \
    build/bench/icg_model.v $unit_checks tests/dealer_cap_review/gat_dealer_cap_review_tb.sv > build/unit.log 2>&1 \
    || { tail -30 build/unit.log; echo "FAIL: the unit bench does not build"; exit 1; }
  for test in cap level_gap choice_gap; do
    log=build/unit_$test.log
    timeout 300 build/unit/Vunit +test=$test > $log 2>&1
    status=$?
    closing=$(grep -v '^- ' $log | tail -n 1)
    if [ $status -ne 0 ] || [ "$closing" != "BENCH PASS" -a "$closing" != "BENCH FAIL" ] || ! grep -q '^CASE ' $log; then
      echo "FAIL unit $test: the run ended without its verdict (exit $status, $scratch/$log)"
      failed=$((failed + 1))
      continue
    fi
    while read -r _ case verdict rest; do
      miss=$(miss_of "$case")
      if [ "$verdict" = pass ] && ! grep -q -E "^(ERROR $case,|%Error)" $log; then
        echo "pass unit $case${miss:+ (listed miss $miss passes: the finding can be closed)}"
        passed=$((passed + 1))
      else
        grep -E "^ERROR $case," $log | head -3
        echo "FAIL unit $case${miss:+ (listed miss $miss)} ($scratch/$log)"
        failed=$((failed + 1))
        [ -n "$miss" ] && missed="$missed $case"
      fi
    done < <(grep '^CASE ' $log)
    if grep -q -E '^%Error' $log; then
      grep -E '^%Error' $log | head -3
      echo "FAIL unit $test: assertion ($scratch/$log)"
      failed=$((failed + 1))
    fi
  done
fi

# TOP BENCH
if [ "$what" != unit ]; then
  files=$(python3 -c 'import json; d = json.load(open("designs/gat_top.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
  runs=$(python3 -c 'import json; d = json.load(open("designs/gat_top.json")); print(" ".join(d["bench"]["plusargs"]))')
  verilator --binary --timing -Wno-fatal -j "$jobs" --top-module gat_top_tb -Mdir build/top -o Vtop \
    rtl/models/*.v build/bench/icg_model.v tb/gat_edge_choice_check.sv tb/gat_edge_choice_bind.sv $checks \
    tests/dealer_cap_review/gat_dealer_cap_probe.sv $files > build/top.log 2>&1 \
    || { tail -30 build/top.log; echo "FAIL: the top bench does not build"; exit 1; }
  mkdir -p build/top_runs
  for run in $runs; do echo "$run"; done | xargs -P "$jobs" -I{} sh -c \
    'timeout 600 build/top/Vtop {} +period_ns=0.909 > "build/top_runs/$(echo {} | tr -c "A-Za-z0-9\n" _).log" 2>&1'
  for log in build/top_runs/*.log; do
    last=$(grep -v -e '^- ' -e '^cap probe: ' "$log" | tail -n 1)
    probe=$(grep -h 'cap probe: [0-9]* capped' "$log")
    if [ "$last" = "BENCH PASS" ] && [ -n "$probe" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      echo "pass top $(basename "$log" .log): ${probe#cap probe: }"
      passed=$((passed + 1))
    else
      echo "FAIL top $(basename "$log" .log) ($scratch/$log)"
      failed=$((failed + 1))
    fi
  done
fi

echo "dealer cap review${mutant:+ with $(basename "$mutant" .patch)}: $passed passed, $failed failed"
[ -n "$missed" ] && echo "listed misses that fail:$missed"
[ $failed -eq 0 ]
