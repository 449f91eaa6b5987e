#!/usr/bin/env bash
# Gate-level simulation run

set -uo pipefail

# Take the log file, the time limit in seconds and the simulator command
log=$1
limit=$2
shift 2
mkdir -p "$(dirname "$log")"

# Pass the progress lines through and keep the full output in the log
start=$(date +%s)
timeout "$limit" stdbuf -oL "$@" 2>&1 | tee "$log" | grep --line-buffered '^gatesim:'
status=${PIPESTATUS[0]}
elapsed=$(( $(date +%s) - start ))

# Fail a run that timed out or exited with an error
if [ "$status" -eq 124 ]; then
  echo "gatesim: FAIL $1 timed out after $limit s"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "gatesim: FAIL $1 exited with status $status, see $log"
  exit 1
fi
echo "gatesim: $(basename "$log" .log) simulated in $elapsed s"
