#!/usr/bin/env bash
# Trial top runs

# Time the views at SS and FF, then check that each bad input fails.
set -uo pipefail
views=$(realpath "${1:-build/views}")
work=$(realpath -m "${2:-build/trial-top}")
project=$(realpath "$(dirname "$0")/../..")
mkdir -p "$work"
export views work project
passed=0
failed=0

# Run the trial once
trial() {
  local name=$1 corner=$2 case_file=$3
  mkdir -p "$work/$name"
  TRIAL_LEF="$views/pasilla_chz.lef" TRIAL_LIBERTY="$views/pasilla_chz_$corner.lib" TRIAL_CORNER=$corner \
    TRIAL_WORK="$work/$name" TRIAL_CASE=$case_file \
    openroad -no_init -no_splash -exit -threads 1 "$project/tests/trial_top/trial_top.tcl"
}
export -f trial

# Time the good views
for corner in SS FF; do
  echo "trial-top: $corner views"
  if trial "$corner" "$corner" "" > "$work/$corner.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E '^(trial_top|FAIL):' "$work/$corner.log" | grep -v -E 'read |linked ' | sed 's/^/  /'
done

# Fail on each bad input
for case_file in "$project"/tests/cases/trial_top_*.tcl; do
  name=$(basename "$case_file" .tcl)
  echo "trial-top: bad input $name"
  if "$project/tests/checks/expect_failure.sh" "$case_file" "$work/$name.log" trial "$name" SS "$case_file"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "trial-top: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
