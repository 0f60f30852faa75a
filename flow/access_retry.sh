#!/bin/sh
# ----------------------------------------------------------------------------
# access_retry.sh : runs a closure round again while its router stops on
# DRT-1231
# ----------------------------------------------------------------------------
# usage: access_retry.sh LOG ACCESS_FILE RUNS COMMAND...
#
# The round's route_round (flow/repair.tcl) lists the cell of a pin without
# an access point in ACCESS_FILE and stops with "ACCESS RETRY". The round
# then runs again from its input, with that cell's nets stripped as well, up
# to RUNS runs in all. The list starts empty, so that the stage repeats from
# its inputs alone. Each stopped run's log is kept as LOG with _runN.
set -u
log=$1
access=$2
runs=$3
shift 3
rm -f "$access"
run=1
while :; do
  if "$@" > "$log" 2>&1; then
    exit 0
  fi
  cp "$log" "${log%.log}_run$run.log"
  if ! grep -q 'ACCESS RETRY' "$log" || [ "$run" -ge "$runs" ]; then
    tail -20 "$log"
    exit 1
  fi
  run=$((run + 1))
done
