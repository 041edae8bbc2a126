#!/usr/bin/env bash
# Continuous-integration steps: function checks, the flow to GDS at both
# levels, early sign-off, floorplan, routed and scan checks, equivalence of
# the routed netlists, release 1.1's ECO of the base tile and the ECOs of
# releases 1.2 and 1.3 of the base top, and the metal gap check of release
# 1.3's layouts.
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
# The top's function is judged on release 1.3's RTL, rtl/ with the dealer
# cap's patch and the register block's (make's design file), since that is
# the release; the earlier releases' top RTL was judged by their runs.
step top-function bash -c "make VARIANT=base13 eco13-design && signoff run signoff/gat_top_release13.toml \
  --only lock,design,bench,coverage,mutants -j 4 --out $LOGS/gat_top.function"
# The dealer's faults of tests/dealer_mutants, each of which the top bench
# must catch at the ports.
step dealer-mutants make dealer-mutants

# TILE FLOW
# Synthesis, placement with scan stitched, the floorplan check and early
# sign-off, then clock tree, routing, the routed ECO and GDS, the routed
# slack and router check, equivalence and the scan shift simulation of the
# routed netlist, and the tile's views for the top.
TILE=build/gat_tile/pnr/results/asap7/gat_tile/base
step tile-synthesis make synth-tile
step tile-placement make place-tile
step tile-floorplan-check make check-floorplan-tile
step tile-early judge signoff/gat_tile.toml --early $TILE/3_place.def --out "$LOGS/gat_tile.early"
step tile-route make finish-tile
step tile-routed-check python3 scripts/routed_check.py gat_tile build/gat_tile/pnr/logs/asap7/gat_tile/base
step tile-equivalence make equiv-tile TILE_EQ_NETLIST=$TILE/6_final.v TILE_EQ_DIR=build/gat_tile/equiv_routed
step tile-scan-shift make scan-shift-tile TILE_SCAN_NETLIST=$TILE/6_final.v
step tile-abstract make abstract-tile

# RELEASE 1.1 ECO OF THE TILE
# The ECO stage on the routed tile above, its router and slack check,
# equivalence with release 1.1's RTL and the scan shift simulation.
ECO=build/gat_tile/pnr/results/asap7/gat_tile/base11
step tile-eco make VARIANT=base11 finish-tile
step tile-eco-routed-check python3 scripts/routed_check.py gat_tile build/gat_tile/pnr/logs/asap7/gat_tile/base11 --eco-log 5_5_eco.log
step tile-eco-equivalence make VARIANT=base11 eco-equiv-tile
step tile-eco-scan-shift make scan-shift-tile TILE_SCAN_NETLIST=$ECO/6_final.v SCAN_SIM_DIR=build/scan_shift_eco
step tile-eco-metal-gaps make VARIANT=base11 metal-gaps-tile

# TOP FLOW
TOP=build/gat_top/pnr/results/asap7/gat_top/base
step top-synthesis make synth-top
step top-placement make place-top
step top-floorplan-check make check-floorplan-top
step top-early judge signoff/gat_top.toml --early $TOP/3_place.def --out "$LOGS/gat_top.early"
step top-route make finish-top
step top-routed-check python3 scripts/routed_check.py gat_top build/gat_top/pnr/logs/asap7/gat_top/base
step top-equivalence make equiv-top TOP_EQ_NETLIST=$TOP/6_final.v TOP_EQ_DIR=build/gat_top/equiv_routed
step top-scan-shift make scan-shift-top TILE_SCAN_NETLIST=$TILE/6_final.v TOP_SCAN_NETLIST=$TOP/6_final.v

# RELEASE 1.2 ECO OF THE TOP
# The dealer cap's ECO on release 1.1's routed top above, its router and
# slack check, the equivalence chain with release 1.2's RTL and the scan
# shift simulation.
TOP12=build/gat_top/pnr/results/asap7/gat_top/base12
step top-eco make VARIANT=base12 finish-top
step top-eco-routed-check python3 scripts/routed_check.py gat_top build/gat_top/pnr/logs/asap7/gat_top/base12 --eco-log 5_5_eco.log
step top-eco-equivalence make VARIANT=base12 eco-equiv-top
step top-eco-scan-shift make scan-shift-top TILE_SCAN_NETLIST=$ECO/6_final.v TOP_SCAN_NETLIST=$TOP12/6_final.v \
  SCAN_SIM_DIR=build/scan_shift_eco12

# RELEASE 1.3 ECO OF THE TOP
# The register block's ECO on release 1.2's routed top above and the repair
# at the tiles' edges, with the same checks, and every metal gap under 18 nm
# on M1 to M3 over the whole die.
TOP13=build/gat_top/pnr/results/asap7/gat_top/base13
step top-eco13 make VARIANT=base13 finish-top
step top-eco13-routed-check python3 scripts/routed_check.py gat_top build/gat_top/pnr/logs/asap7/gat_top/base13 --eco-log 5_5_eco.log
step top-eco13-equivalence make VARIANT=base13 eco-equiv-top
step top-eco13-scan-shift make scan-shift-top TILE_SCAN_NETLIST=$ECO/6_final.v TOP_SCAN_NETLIST=$TOP13/6_final.v \
  SCAN_SIM_DIR=build/scan_shift_eco13
step top-eco13-metal-gaps make VARIANT=base13 metal-gaps-top

# FABRIC RESET TESTS
# The register block's reset tests on release 1.3's RTL of both revisions,
# the cone check on its own small netlists and on the routed top above, and
# the late fall bench.
step fabric-reset-tests make fabric-reset-tests
step fabric-reset-cone-gates make fabric-reset-cone-gates
step fabric-reset-cone-routed make VARIANT=base13 fabric-reset-cone-netlist
step fabric-reset-late-fall make fabric-reset-late-fall

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
