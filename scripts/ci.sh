#!/usr/bin/env bash
# Continuous-integration steps: function checks, the flow to placement at
# both levels, early sign-off, floorplan checks and equivalence.
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 15 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes here when its verdict is PASS, OPEN or PARTIAL,
# so every miss must be listed as pending.
judge() {
  local config=$1
  shift
  signoff run "$config" "$@"
}

# FUNCTION
step tile-function judge signoff/gat_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out "$LOGS/gat_tile.function"
step top-function judge signoff/gat_top.toml --only lock,design,bench --out "$LOGS/gat_top.function"

# TILE FLOW
step tile-synthesis make synth-tile
step tile-placement make place-tile
step tile-floorplan-check make check-floorplan-tile
step tile-early judge signoff/gat_tile.toml --early build/gat_tile/pnr/results/asap7/gat_tile/base/3_place.def --out "$LOGS/gat_tile.early"
step tile-equivalence make equiv-tile TILE_EQ_NETLIST=build/gat_tile/pnr/results/asap7/gat_tile/base/3_place.v TILE_EQ_DIR=build/gat_tile/equiv_placed
step tile-abstract make abstract-tile

# TOP FLOW
step top-synthesis make synth-top
step top-placement make place-top
step top-floorplan-check make check-floorplan-top
step top-early judge signoff/gat_top.toml --early build/gat_top/pnr/results/asap7/gat_top/base/3_place.def --out "$LOGS/gat_top.early"
step top-equivalence make equiv-top TOP_EQ_NETLIST=build/gat_top/pnr/results/asap7/gat_top/base/3_place.v TOP_EQ_DIR=build/gat_top/equiv_placed

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
