#!/usr/bin/env bash
set -u
mkdir -p build/ci
passed=0
failed=0
failures=()

# steps
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -n 30 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# function checks run beside the flow, on their own cores
function_checks() {
  step model_tests /usr/bin/python3 -m pytest -q tests/test_checker_model.py
  step four_state make --no-print-directory four-state
  step apb_reset_unit make --no-print-directory test-apb-reset
  step partition_function signoff run signoff/checker_partition.toml --only lock,design,bench,coverage,mutants
  step top_function signoff run signoff/fingerprint_checker.toml --only lock,design,bench,coverage,mutants
  echo "$passed $failed ${failures[*]:-}" > build/ci/function.result
}
function_checks > build/ci/function.out 2>&1 &
function_pid=$!

# flow of the partition through placement with its checks, and the top's
# netlist; the top is placed against routed partition views outside CI
step partition_flow make ci-partition
step top_synth make top-synth
step top_early make top-early
step top_floorplan_check_fails make top-check-fails

wait "$function_pid"
cat build/ci/function.out
read -r function_passed function_failed function_failures < build/ci/function.result
passed=$((passed + function_passed))
failed=$((failed + function_failed))

echo
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
