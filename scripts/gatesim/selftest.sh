#!/usr/bin/env bash
# Negative cases of the gate-level checks

set -uo pipefail
jobs_at_once=4

# Run one case. Its file names a make target, optional variables, a netlist
# edit and the failure that the target must report, and the case passes
# only when the target fails with that message.
run_case() {
  local case_file=$1
  local name run_dir target variables edit expect level operation netlist chains status
  name=$(basename "$case_file" .case)
  run_dir=$gatesim_build/cases/$name
  target=$(sed -n 's/^target //p' "$case_file")
  variables=$(sed -n 's/^variables //p' "$case_file")
  edit=$(sed -n 's/^edit //p' "$case_file")
  expect=$(sed -n 's/^expect //p' "$case_file")
  rm -rf "$run_dir"
  mkdir -p "$run_dir"
  echo "gatesim: selftest $name: $target, expecting \"$expect\""

  # Make the broken netlist of the case
  if [ -n "$edit" ]; then
    read -r level operation <<< "$edit"
    if [ "$level" = slice ]; then
      netlist=$gatesim_slice_netlist
      chains=$gatesim_slice_chains
    else
      netlist=$gatesim_top_netlist
      chains=$gatesim_top_chains
    fi
    if ! tclsh scripts/gatesim/make_case.tcl "$netlist" "$chains" "$run_dir/l2p_$level.v" $operation; then
      echo "gatesim: selftest $name FAIL, the netlist edit did not apply"
      return 1
    fi
    variables="$variables gatesim_${level}_netlist=$run_dir/l2p_$level.v"
  fi

  # Run the check, which must fail with the expected message
  $MAKE --no-print-directory "$target" gatesim_run="$run_dir" $variables > "$run_dir/check.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -Eq -- "$expect" "$run_dir/check.log"; then
    echo "gatesim: selftest $name PASS, the check failed as expected: $(grep -Em1 -- "$expect" "$run_dir/check.log")"
    return 0
  elif [ "$status" -eq 0 ]; then
    echo "gatesim: selftest $name FAIL, the check passed, see $run_dir/check.log"
  else
    echo "gatesim: selftest $name FAIL, the check failed for another reason, see $run_dir/check.log"
    grep '^gatesim: FAIL' "$run_dir/check.log"
  fi
  return 1
}

# Run the cases, four at a time
passed=0
failed=0
running=0
for case_file in "$@"; do
  if [ "$running" -ge "$jobs_at_once" ]; then
    wait -n
    if [ $? -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    running=$((running - 1))
  fi
  run_case "$case_file" &
  running=$((running + 1))
done
while [ "$running" -gt 0 ]; do
  wait -n
  if [ $? -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  running=$((running - 1))
done

echo "gatesim: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
