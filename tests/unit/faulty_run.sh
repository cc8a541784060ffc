#!/bin/bash
# Faulty-copy run

# Run one unit test on a patched copy of the RTL and require it to fail with
# the message on the patch's "Expected:" line
set -u
if [ $# -ne 4 ]; then
  echo "usage: faulty_run.sh PATCH WORK ROOT TARGET" >&2
  exit 2
fi
patch_file=$(realpath "$1")
work=$2
root=$3
target=$4
expected=$(sed -n 's/^Expected: //p' "$patch_file")
if [ -z "$expected" ]; then
  echo "FAIL $patch_file has no Expected: line"
  exit 1
fi

# Copy and patch the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
if ! patch -s -p1 -d "$work" < "$patch_file"; then
  echo "FAIL $patch_file does not apply"
  exit 1
fi
echo "faulty: $(head -n 1 "$patch_file"), expecting \"$expected\""

# Run the test and judge its failure
make --no-print-directory "$target" RTL_DIR="$(realpath "$work/rtl")" BUILD="$(realpath "$work")/build" > "$work/run.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "FAIL the test passed on the faulty copy (log $work/run.log)"
  exit 1
fi
if ! grep -qF -- "$expected" "$work/run.log"; then
  echo "FAIL the test failed without \"$expected\" (log $work/run.log)"
  tail -n 5 "$work/run.log"
  exit 1
fi
echo "faulty: failed as expected: $(grep -F -m 1 -- "$expected" "$work/run.log")"
