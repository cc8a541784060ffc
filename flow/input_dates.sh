#!/usr/bin/env bash
# Flow input dates

# Give every flow input whose content is unchanged its recorded date back
# The flow reruns a stage when an input is newer than the stage's result. A
# new checkout dates every file afresh, so an input keeps the date at which
# its present content was first seen, and only a change of content makes a
# stage run again.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
manifest=$1
mkdir -p "$(dirname "$manifest")"
touch "$manifest"

declare -A recorded_hash recorded_date
while read -r hash date path; do
  recorded_hash[$path]=$hash
  recorded_date[$path]=$date
done < "$manifest"

# Walk the inputs
kept=0
changed=0
next=$(mktemp)
cd "$project"
for path in $(find rtl constraints flow sim -type f \( -name '*.v' -o -name '*.sv' -o -name '*.sdc' -o -name '*.tcl' -o -name '*.mk' -o -name '*.sh' \) | sort); do
  hash=$(sha256sum "$path" | cut -d' ' -f1)
  date=$(stat -c %Y "$path")
  if [[ "${recorded_hash[$path]:-}" == "$hash" ]]; then
    if [[ "${recorded_date[$path]}" != "$date" ]]; then
      touch -m -d "@${recorded_date[$path]}" "$path"
      kept=$((kept + 1))
    fi
    date=${recorded_date[$path]}
  else
    if [[ -n "${recorded_hash[$path]:-}" ]]; then
      echo "input_dates: $path changed"
    else
      echo "input_dates: $path is new"
    fi
    changed=$((changed + 1))
  fi
  echo "$hash $date $path" >> "$next"
done
mv "$next" "$manifest"
echo "input_dates: $changed inputs new or changed, $kept given their recorded date back"
