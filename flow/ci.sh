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
  step partition_function signoff run signoff/checker_partition.toml --only lock,design,bench,mutants
  step top_function signoff run signoff/fingerprint_checker.toml --only lock,design,bench,mutants
  echo "$passed $failed ${failures[*]:-}" > build/ci/function.result
}
function_checks > build/ci/function.out 2>&1 &
function_pid=$!

# flow of the partition through placement, then the top
step partition_flow make ci-partition
step partition_views make checker_partition-views
step top_place make top-place
step top_floorplan_check make top-check
step top_floorplan_check_fails make top-check-fails
step top_early make top-early

wait "$function_pid"
cat build/ci/function.out
read -r function_passed function_failed function_failures < build/ci/function.result
passed=$((passed + function_passed))
failed=$((failed + function_failed))

echo
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
