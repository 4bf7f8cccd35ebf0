#!/bin/bash
# Runs a level's timing ECO (the openroad command given after the build
# folder and the time limit) and, if it fails or runs out of time, runs it
# again with ECO_REPAIR=0, which fills and writes the routed database as it
# stands. The outcome goes to reports/6_eco_status.txt, which make signoff
# copies into its record, so that an ECO that was not applied is never
# taken for one that was. With ECO_REPAIR=0 set already, only that is run.
# usage: eco_stage.sh BUILD_DIR TIME_LIMIT COMMAND...
set -u
build=$1
limit=$2
shift 2
mkdir -p "$build/reports"
status_file=$build/reports/6_eco_status.txt
start=$SECONDS
if [ "${ECO_REPAIR:-1}" = 0 ]; then
  echo "6_eco: NOT APPLIED: ECO_REPAIR=0 was set; the routed database is filled and written without repair" | tee "$status_file"
  exec "$@"
fi
ECO_REPAIR=1 timeout "$limit" "$@"
status=$?
if [ $status -eq 0 ]; then
  echo "6_eco: applied, repaired and written in $((SECONDS - start)) s" | tee "$status_file"
  exit 0
fi
if [ $status -eq 124 ]; then
  why="ran out of its $limit"
else
  why="failed with status $status"
fi
echo "6_eco: NOT APPLIED: the ECO $why after $((SECONDS - start)) s; the routed database is filled and written without repair" | tee "$status_file"
ECO_REPAIR=0 "$@"
