#!/usr/bin/env bash
# Full rebuild and sign-off of both levels and both revisions (make signoff).
#
# Steps run side by side where none reads what another writes:
#   1. the slice to GDS and its views, which the top reads;
#   2. the top to GDS and its timing ECO rounds, beside the slice's signoff run
#      (the top's signoff run reads the slice's, so it waits for it);
#   3. the base top's judging (bump check, signoff run, own checks, hand-off),
#      beside the ECO revision's build from the base's final database, its cell
#      count, proof, frozen exceptions, signoff run, own checks and hand-off.
# The two branches of step 3 share no folder: the base's checks write
# build/checks and build/flat, the revision's build/checks/eco_rev and
# build/flat/eco_rev, and only the revision's branch rewrites build/eco/src.
# The base's own checks wait until the revision's route has ended: that route
# peaks at about 25 GB, and on run r7 it was killed for lack of memory beside
# the base's signoff run, its checks and a slice run.
#
# Each branch writes its log in build/signoff/logs/. A failing build step stops
# its branch; every judging step runs even after another fails, and the script
# fails at the end, naming them. A verdict of SIGNOFF OPEN exits 0: each level's
# verdict is the last line of its signoff run's log.
#
# Settings (environment): MAKE, SLICE_JOBS (slice run, beside the top's flow),
# TOP_JOBS (base top run, beside the revision's route), ECO_JOBS (revision run).
set -uo pipefail
cd "$(dirname "$0")/.."

MAKE=${MAKE:-make}
SLICE_JOBS=${SLICE_JOBS:-3}
TOP_JOBS=${TOP_JOBS:-4}
ECO_JOBS=${ECO_JOBS:-8}
LOGS=build/signoff/logs
SUBMAKE="$MAKE --no-print-directory"

say() { echo "signoff: $(date -u +%H:%M:%S) $*"; }

# step NAME LOG COMMAND...: run a step with its output appended to LOG
step() {
  local name=$1 log=$2
  shift 2
  say "$name started (log $log)"
  if "$@" >> "$log" 2>&1; then
    say "$name done"
    return 0
  fi
  say "$name FAILED (log $log)"
  return 1
}

rm -rf "$LOGS"
mkdir -p "$LOGS"

# 1. the slice and its views
step "slice flow to GDS" $LOGS/slice_flow.log $SUBMAKE slice-finish || exit 1
step "slice views from the routed slice" $LOGS/slice_flow.log $SUBMAKE slice-views SLICE_VIEW_SOURCE=6_final || exit 1

# 2. the top's flow beside the slice's signoff run
step "signoff run of the slice" $LOGS/adf_slice.log signoff run signoff/adf_slice.toml -j "$SLICE_JOBS" &
slice_run=$!
step "top flow to GDS and its timing ECO rounds" $LOGS/top_flow.log $SUBMAKE top-eco-vt
top_flow=$?
wait $slice_run
slice_status=$?
if [ $top_flow -ne 0 ]; then
  [ $slice_status -eq 0 ] || say "failed: slice-signoff"
  say "failed: top flow; nothing of the top was judged"
  exit 1
fi

# 3a. the base top's judging
base_branch() {
  local failed=""
  step "bump feed points against the floorplan" $LOGS/base.log $SUBMAKE bumps-check || failed="$failed bumps-check"
  step "signoff run of the top" $LOGS/baboon_adf.log signoff run signoff/baboon_adf.toml -j "$TOP_JOBS" \
    || failed="$failed top-signoff"
  while [ ! -f $LOGS/eco_rev.built ]; do sleep 30; done
  step "own checks of the base" $LOGS/base.log $SUBMAKE -k checks CHECKS_TOP=--require-top || failed="$failed checks"
  step "hand-off views of the base" $LOGS/base.log $SUBMAKE handoff SLICE_VIEW_SOURCE=6_final || failed="$failed handoff"
  echo "$failed" > $LOGS/base.failed
}

# 3b. the ECO revision, built from the base's final database
eco_branch() {
  local failed=""
  local built=0
  step "ECO revision's top from the base's final database" $LOGS/eco_rev.log $SUBMAKE top-eco-rev || built=$?
  touch $LOGS/eco_rev.built
  if [ $built -eq 0 ]; then
    step "cells changed by the ECO" $LOGS/eco_rev.log $SUBMAKE eco-count || failed="$failed eco-count"
    step "ECO revision's netlist against its patched RTL" $LOGS/eco_rev.log $SUBMAKE eco-rev-equiv \
      || failed="$failed eco-rev-equiv"
    if step "frozen exceptions against the ECO's replaced gates" $LOGS/eco_rev.log $SUBMAKE eco-frozen-check; then
      step "signoff run of the ECO revision" $LOGS/baboon_adf_eco.log signoff run signoff/baboon_adf_eco.toml \
        -j "$ECO_JOBS" --out build/signoff/baboon_adf_eco || failed="$failed eco-rev-signoff"
    else
      say "signoff/baboon_adf_eco.toml does not list this layout's replaced gates, so the ECO revision's signoff run was not started"
      failed="$failed eco-frozen-check eco-rev-signoff"
    fi
    step "own checks of the ECO revision" $LOGS/eco_rev.log $SUBMAKE checks-eco-rev || failed="$failed checks-eco-rev"
    step "hand-off views of the ECO revision" $LOGS/eco_rev.log $SUBMAKE handoff-eco-rev || failed="$failed handoff-eco-rev"
  else
    say "the ECO revision's layout failed, so it was not judged"
    failed="$failed top-eco-rev"
  fi
  echo "$failed" > $LOGS/eco_rev.failed
}

base_branch &
base_pid=$!
eco_branch &
eco_pid=$!
wait $base_pid $eco_pid

failed=""
[ $slice_status -eq 0 ] || failed="$failed slice-signoff"
for branch in base eco_rev; do
  if [ -f $LOGS/$branch.failed ]; then
    failed="$failed$(cat $LOGS/$branch.failed)"
  else
    failed="$failed $branch-branch-ended"
  fi
done
for config in adf_slice baboon_adf baboon_adf_eco; do
  [ -f $LOGS/$config.log ] && say "$config: $(tail -n 1 $LOGS/$config.log)"
done
if [ -n "$failed" ]; then
  say "failed:$failed"
  exit 1
fi
say "done; each verdict is the last line of its signoff run's log in $LOGS"
