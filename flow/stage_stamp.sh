#!/usr/bin/env bash
# Stage settings stamp

# Usage: stage_stamp.sh STAMP SETTINGS          (while make reads config.mk)
#        stage_stamp.sh --write STAMP SETTINGS  (in the recipe of a changed stamp)
#
# While make reads the configuration, print the stamp's path when it holds
# these settings, and otherwise the name of the phony target that rewrites
# it, so that the stage reruns. Reading never changes a stamp that exists:
# a dry run (make -n or -q), or a make with other settings that builds
# nothing, leaves every stamp as it was. The one exception is a stamp made
# for the first time, which is dated at the epoch, so that results that
# already exist count as made with these settings.
set -euo pipefail
write=0
if [[ "${1:-}" == "--write" ]]; then
  write=1
  shift
fi
stamp=$1
settings=$2

# Skip the expansion without a stage
# ORFS expands every make variable for its issue report, this function too,
# and then passes no stage name.
if [[ "$stamp" == */ ]]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
if [[ $write -eq 1 ]]; then
  printf '%s\n' "$settings" > "$stamp"
  echo "stage_stamp: settings of $(basename "$stamp") recorded" >&2
elif [[ ! -e "$stamp" ]]; then
  printf '%s\n' "$settings" > "$stamp"
  touch -m -d @0 "$stamp"
  echo "$stamp"
elif [[ "$(cat "$stamp")" != "$settings" ]]; then
  echo "stage_stamp: settings of $(basename "$stamp") differ from the stamp" >&2
  echo "stage_stamp_changed_$(basename "$stamp")"
else
  echo "$stamp"
fi
