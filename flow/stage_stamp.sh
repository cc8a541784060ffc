#!/usr/bin/env bash
# Stage settings stamp

# Rewrite the stamp only when the settings differ, and print its path
# A stamp made for the first time is dated at the epoch, so results that
# already exist count as made with these settings.
set -euo pipefail
stamp=$1
settings=$2

# Skip the expansion without a stage
# ORFS expands every make variable for its issue report, this function too,
# and then passes no stage name.
if [[ "$stamp" == */ ]]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
if [[ ! -e "$stamp" ]]; then
  printf '%s\n' "$settings" > "$stamp"
  touch -m -d @0 "$stamp"
elif [[ "$(cat "$stamp")" != "$settings" ]]; then
  printf '%s\n' "$settings" > "$stamp"
  echo "stage_stamp: settings of $(basename "$stamp") changed" >&2
fi
echo "$stamp"
