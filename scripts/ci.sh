#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# run one step with its log, and count it
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - started)) s; last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/  | /'
  fi
}

# start the function checks beside the flow
(
  step lock signoff lock
  step bench-slice make --no-print-directory bench-slice JOBS=4
  step coverage-slice make --no-print-directory coverage-slice JOBS=4
  step coverage-top make --no-print-directory coverage-top JOBS=4
  step mutants make --no-print-directory mutants JOBS=4
  step issue-check make --no-print-directory issue-check
  step eco-issue-check make --no-print-directory eco-issue-check
  echo "$passed $failed ${failures[*]:-}" >"$log_dir/function.status"
) &
function_checks=$!

# check the model and its traces
step model python3 model/check_model.py
step traces python3 model/make_traces.py --check

# take the slice through placement and write its views
step slice-place make --no-print-directory slice-place
step check-floorplan-slice python3 scripts/check_floorplan.py slice build/adf_slice/results/asap7/adf_slice/base/3_place.odb
step check-floorplan-cases python3 scripts/check_floorplan.py cases
step early-slice make --no-print-directory early-slice JOBS=4
step placed-slice make --no-print-directory placed-slice JOBS=4
step slice-views make --no-print-directory slice-views

# synthesize the top and hold its constraints to the limits
step top-synth make --no-print-directory top-synth
step early-top make --no-print-directory early-top JOBS=4

# place the top, hold it to its floorplan targets, and judge its bench and
# goals, the outline among them
step top-place make --no-print-directory top-place
step check-floorplan-top python3 scripts/check_floorplan.py top build/baboon_adf/results/asap7/baboon_adf/base/3_place.odb
step bench-top make --no-print-directory bench-top JOBS=4
step eco-bench make --no-print-directory eco-bench

# run the project's own checks that need no routed database
step check-xreset make --no-print-directory check-xreset
step check-vt make --no-print-directory check-vt
step check-util make --no-print-directory check-util
step checks-selftest make --no-print-directory checks-selftest

# collect the function checks
wait "$function_checks"
read -r function_passed function_failed function_failures <"$log_dir/function.status" || true
passed=$((passed + function_passed))
failed=$((failed + function_failed))
[ -n "${function_failures:-}" ] && failures+=($function_failures)

echo "ci: logs in $log_dir"
[ ${#failures[@]} -gt 0 ] && echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
