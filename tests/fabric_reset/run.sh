#!/usr/bin/env bash
# Usage: tests/fabric_reset/run.sh TREE base|final OUT   (from the repository root)
set -u
tree=$1
revision=$2
out=$3
seeds="${FABRIC_RESET_SEEDS:-1 2 3 4}"
runs="slope_fabric slope_control"
[ "$revision" = final ] && runs="$runs table_fabric table_control"

rm -rf "$out"
mkdir -p "$out/case" "$out/bench" "$out/logs"
summary=$out/summary.txt
: > "$summary"
if [ ! -r "$tree/rtl/gat_top.sv" ] || [ ! -r "$tree/model/gen_top_cases.py" ]; then
  echo "FAIL setup: $tree holds no RTL or model" | tee -a "$summary"
  exit 1
fi
status=0

# CASE
# The expected results come from the model of the tree under test, so the
# final revision's model gives those of the written table entry.
if ! python3 tests/fabric_reset/gen_case.py --tree "$tree" --out "$out/case/top_fabric_reset" > "$out/case/gen.log" 2>&1; then
  tail -5 "$out/case/gen.log"
  echo "FAIL case: the model could not write the case" | tee -a "$summary"
  exit 1
fi
cat "$out/case/gen.log"

# BENCH
sources="$tree/rtl/gat_pkg.sv $(ls "$tree"/rtl/*.sv | grep -v '/gat_pkg\.sv$' | tr '\n' ' ')"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module gat_top_fabric_reset_tb -Mdir "$out/bench" \
    -o Vgat_top_fabric_reset_tb $sources "$tree"/rtl/models/*.v build/bench/icg_model.v \
    tb/gat_top_fabric_reset_tb.sv > "$out/bench/build.log" 2>&1; then
  tail -20 "$out/bench/build.log"
  echo "FAIL bench: the testbench does not build" | tee -a "$summary"
  exit 1
fi

# A run passes when it exits 0 and its last line before the simulator's own
# report is its PASS line.
for run in $runs; do
  for seed in $seeds; do
    log=$out/logs/${run}_seed$seed.log
    timeout 120 "$out/bench/Vgat_top_fabric_reset_tb" +run=$run +seed=$seed +period_ns=0.909 \
      +case="$out/case/top_fabric_reset" > "$log" 2>&1
    code=$?
    last=$(grep -v -E '^- |^\[[0-9]+\] %Fatal|^%Error: .*Verilog \$stop|^Aborting' "$log" | tail -n 1)
    if [ $code = 0 ] && [ "$last" = "PASS fabric_reset $run" ]; then
      echo "PASS $run seed=$seed" | tee -a "$summary"
    else
      echo "FAIL $run seed=$seed ($log)" | tee -a "$summary"
      grep -m 1 '^ERROR' "$log" | cut -c 1-220
      status=1
    fi
  done
done

# FALL SWEEP
# The fabric reset falls 0 to 98 hclk cycles after the acknowledge, finely
# around the end of the clear, at one phase of the clocks. Each line says
# where the fall came against the rise of in_ready.
for delay in $(seq 0 10 80) $(seq 82 98); do
  log=$out/logs/sweep_delay$delay.log
  timeout 120 "$out/bench/Vgat_top_fabric_reset_tb" +run=slope_fabric +delay=$delay +seed=1 +period_ns=0.909 \
    +case="$out/case/top_fabric_reset" > "$log" 2>&1
  code=$?
  where=$(grep -m 1 '^FALL ' "$log" | sed 's/^FALL //')
  last=$(grep -v -E '^- |^\[[0-9]+\] %Fatal|^%Error: .*Verilog \$stop|^Aborting' "$log" | tail -n 1)
  if [ $code = 0 ] && [ "$last" = "PASS fabric_reset slope_fabric" ]; then
    echo "PASS sweep delay=$delay (${where:-no fall})" | tee -a "$summary"
  else
    echo "FAIL sweep delay=$delay (${where:-no fall}, $log)" | tee -a "$summary"
    status=1
  fi
done

# RESET CONES
if python3 tests/fabric_reset/reset_cone.py --rtl "$tree" --work "$out/cone" > "$out/logs/reset_cone.log" 2>&1; then
  echo "PASS reset_cone" | tee -a "$summary"
else
  echo "FAIL reset_cone ($out/logs/reset_cone.log)" | tee -a "$summary"
  grep -E '^FLOP|^FAIL' "$out/logs/reset_cone.log" | cut -c 1-160
  status=1
fi
exit $status
