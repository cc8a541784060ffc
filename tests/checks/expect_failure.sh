#!/usr/bin/env bash
# Expect a check to fail on a bad input

# The case file's second line names the failure that the check must print.
set -uo pipefail
case_file=$1
log=$2
shift 2
name=$(basename "$case_file")
expected=$(sed -n '2s/^\(# \)\{0,1\}Expected: //p' "$case_file")
if [ -z "$expected" ]; then
  echo "expect_failure: FAIL: $name has no Expected line"
  exit 1
fi

# Run the check on the bad input
echo "expect_failure: $name expects '$expected'"
"$@" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "expect_failure: FAIL: the check passed $name (see $log)"
  exit 1
fi
if ! grep '^FAIL: ' "$log" | grep -q -F -- "$expected"; then
  echo "expect_failure: FAIL: $name failed without '$expected' (exit $status, see $log)"
  grep '^FAIL: ' "$log" | head -5 | sed 's/^/  /'
  exit 1
fi
echo "expect_failure: $name failed as expected (exit $status):"
grep '^FAIL: ' "$log" | grep -F -- "$expected" | head -3 | sed 's/^/  /'
