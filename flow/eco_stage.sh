#!/bin/bash
# Runs a level's timing ECO (the openroad command given after the build
# folder and the time limit) in the modes of flow/eco.tcl, in turn:
#   1. plan: threshold swaps are planned (reports/6_eco_swaps.txt), in up to
#      three sessions, each from the swaps of the one before;
#   2. full: the swaps are applied and what is left is repaired and routed
#      again, within TIME_LIMIT; a route that ends with violations or an
#      open net fails;
#   3. swaps: if the full ECO fails or runs out of time, the swaps alone are
#      applied, which route nothing;
#   4. none: if that fails too, or no plan was made, the routed database is
#      filled and written as it stands.
# The outcome goes to reports/6_eco_status.txt, which make signoff copies
# into its record, so that an ECO that was not applied, or applied in part,
# is never taken for one that was. With ECO_REPAIR=0 set, only step 4 runs;
# with ECO_FULL=0, step 2 is left out (the swaps alone are applied).
# usage: eco_stage.sh BUILD_DIR TIME_LIMIT COMMAND...
set -u
build=$1
limit=$2
shift 2
mkdir -p "$build/reports"
status_file=$build/reports/6_eco_status.txt
swaps=$build/reports/6_eco_swaps.txt
start=$SECONDS
if [ "${ECO_REPAIR:-1}" = 0 ]; then
  echo "6_eco: NOT APPLIED: ECO_REPAIR=0 was set; the routed database is filled and written without repair" | tee "$status_file"
  ECO_MODE=none exec "$@"
fi
why() {
  if [ "$1" -eq 124 ]; then echo "ran out of its $limit"; else echo "failed with status $1"; fi
}
rm -f "$swaps"
# up to three plan sessions; from the second on, each starts from the swaps
# planned so far, applied as the full ECO will apply them, and stops the
# loop when they hold the margin or it adds none (flow/eco.tcl)
for session in 1 2 3; do
  before=$(cat "$swaps" 2>/dev/null | md5sum)
  ECO_MODE=plan timeout "$limit" "$@"
  status=$?
  if [ $status -ne 0 ]; then
    # a later session that fails leaves the plan of the one before it
    [ "$session" -gt 1 ] && [ -f "$swaps" ] && status=0
    break
  fi
  [ "$session" -gt 1 ] && [ "$(md5sum < "$swaps")" = "$before" ] && break
done
if [ $status -ne 0 ] || [ ! -f "$swaps" ]; then
  echo "6_eco: NOT APPLIED: the threshold swap plan $(why $status) after $((SECONDS - start)) s; the routed database is filled and written without repair" | tee "$status_file"
  ECO_MODE=none exec "$@"
fi
planned=$(grep -vc '^#' "$swaps")
plan_time=$((SECONDS - start))
if [ "${ECO_FULL:-1}" = 0 ]; then
  full_why="was not run (ECO_FULL=0)"
  full_time=$plan_time
else
  full_log=$build/reports/6_eco_full.log
  ECO_MODE=full timeout "$limit" "$@" 2>&1 | tee "$full_log"
  status=${PIPESTATUS[0]}
  if [ $status -eq 0 ]; then
    echo "6_eco: applied, $planned threshold swaps planned in $plan_time s, applied, repaired and routed in $((SECONDS - start)) s" | tee "$status_file"
    exit 0
  fi
  full_why=$(why $status)
  error=$(grep '^Error: ' "$full_log" | tail -1)
  [ -n "$error" ] && full_why="$full_why ($error)"
  full_time=$((SECONDS - start))
fi
ECO_MODE=swaps "$@"
status=$?
if [ $status -eq 0 ]; then
  echo "6_eco: APPLIED IN PART: $planned threshold swaps applied; the repair that routes $full_why after $full_time s and was not applied" | tee "$status_file"
  exit 0
fi
echo "6_eco: NOT APPLIED: the full ECO $full_why after $full_time s and the threshold swaps alone $(why $status); the routed database is filled and written without repair" | tee "$status_file"
ECO_MODE=none exec "$@"
