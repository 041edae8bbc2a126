#!/usr/bin/env bash
# The whole sign-off of both revisions at both levels (make signoff).
#
# Each level is rebuilt to GDS with its views and judged by a whole run of
# the sign-off command, then the scan shift simulations and the project's
# own checks run on it. The base and the final revision go side by side in
# three phases, since the final's layouts start from the base's floorplans:
#
#   1. base tile to GDS and views      | final revision's copy and cases
#   2. base tile run, base top to GDS  | final tile to GDS, views, its run
#   3. base top run, scan, own checks  | final top to GDS, scan, its
#                                      | run, own checks
#
# The own checks of a revision follow its top's whole run, whose power
# figures the static drop check reads. The two tile runs go side by side;
# the top runs take one at a time
# (SIGNOFF_LOCK in the Makefile), the base's first. Every step runs even if one before it failed,
# and each is made with -k, so that a failing own check does not hide the
# checks after it; each step's output is in build/signoff_all/STEP.log, and
# the script fails if any step did. With --record among SIGNOFF_FLAGS, the final revision's rows
# of runs/signoff.csv are taken back from its copy at the end.
#
# Release 1.3 is signed off: VARIANT=base13 and FINAL_VARIANT=final13 make
# each top as release 1.2's routed top with the ECO of the register block's
# resets (eco/release13/top_eco.mk), release 1.2's being release 1.1's
# routed top with the ECO of the dealer's queue cap (eco/release12), and
# each tile as release 1.1's, which is release 1.0's routed tile with the
# ECO of the edge choice (eco/release11/release11.mk); the flow first
# rebuilds release 1.0's layouts from its own RTL. A tile step runs as
# release 1.1's variant (STEP:VARIANT=base11), since that is the tile that
# release 1.3 carries. eco-equiv-tile proves each ECO'd tile equal to
# release 1.1's RTL and eco-equiv-top each ECO'd top equal to release 1.3's,
# and fabric-reset-tests runs the register block's reset tests on release
# 1.3's RTL of each revision. Last, each revision's hand-off views are
# written from the layouts that its runs judged (build/handoff/VARIANT).
set -u
make_cmd=${MAKE:-make}
export VARIANT=base13 FINAL_VARIANT=final13
log=build/signoff_all
mkdir -p "$log"
rm -f "$log"/*.log "$log"/status

# steps STEP[:NAME=VALUE]... : make each step in turn, whatever the one
# before gave, with the variable given after the colon.
steps() {
  for entry in "$@"; do
    step=${entry%%:*}
    settings=()
    if [ "$entry" != "$step" ]; then
      settings=("${entry#*:}")
      step="$step-${entry##*=}"
    fi
    start=$(date +%s)
    if $make_cmd -k --no-print-directory "${entry%%:*}" "${settings[@]}" > "$log/$step.log" 2>&1; then
      result=pass
    else
      result=FAIL
    fi
    minutes=$(( ($(date +%s) - start + 59) / 60 ))
    echo "$step $result ($minutes min)" >> "$log/status"
    echo "== $step: $result after $minutes min, log $log/$step.log"
    grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)|^SCAN SHIFT|^XCHECK (PASS|FAIL)|^(PASS|FAIL)\b' "$log/$step.log" | tail -n 12
  done
}

steps finish-tile abstract-tile &
steps final-tree &
wait

steps signoff-tile:VARIANT=base11 finish-top &
steps final-finish-tile final-abstract-tile final-signoff-tile:FINAL_VARIANT=final11 &
wait

steps signoff-top eco-equiv-tile:VARIANT=base11 eco-equiv-top scan-shift-tile scan-shift-top project-checks \
  fabric-reset-tests fabric-reset-late-fall fabric-reset-cone-netlist handoff &
steps final-finish-top final-eco-equiv-tile:FINAL_VARIANT=final11 final-eco-equiv-top final-fabric-reset-cone-netlist \
  final-scan-shift-tile \
  final-scan-shift-top final-signoff-top final-project-checks final-handoff &
wait

if [[ " ${SIGNOFF_FLAGS:-} " == *" --record "* ]]; then
  steps merge-final-records
fi

echo "== summary"
cat "$log/status"
failed=$(grep -c ' FAIL ' "$log/status")
echo "$failed steps failed"
test "$failed" -eq 0
