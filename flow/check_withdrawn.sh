#!/bin/sh
# Fails if a netlist or DEF holds an instance of a withdrawn macro, or if it
# can't be read.
# Usage: flow/check_withdrawn.sh FILE
set -eu

file=$1
withdrawn="fakeram_256x128"

if [ ! -s "$file" ]; then
  echo "check_withdrawn: $file is missing or empty" >&2
  exit 1
fi

status=0
for name in $withdrawn; do
  count=$(grep -c -w -- "$name" "$file" || true)
  if [ "$count" -ne 0 ]; then
    echo "check_withdrawn: $file has $count lines naming $name" >&2
    status=1
  fi
done
[ $status -eq 0 ] && echo "check_withdrawn: $file has no withdrawn macro"
exit $status
