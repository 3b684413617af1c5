#!/bin/sh
# Writes the macro views that synthesis and layout read: every macro that an
# SRAM wrapper names, taken from the platform, less the withdrawn ones.
# Usage: flow/macro_list.sh PLATFORM_DIR OUT_DIR
set -eu

platform=$1
out=$2

# Withdrawn by the memory release; their instances must never appear.
withdrawn="fakeram_256x128"

mkdir -p "$out"
: > "$out/macros.lef.list"
: > "$out/macros.lib.list"
: > "$out/macros.names"

names=$(sed -n 's/^ *\(fakeram[A-Za-z0-9_]*\) .*/\1/p' rtl/jdec_sram_*.sv | sort -u)
if [ -z "$names" ]; then
  echo "macro_list: no macro found in rtl/jdec_sram_*.sv" >&2
  exit 1
fi

for name in $names; do
  case " $withdrawn " in
    *" $name "*)
      echo "macro_list: $name is withdrawn and left out" >&2
      continue ;;
  esac
  lef="$platform/lef/$name.lef"
  lib="$platform/lib/NLDM/$name.lib"
  for view in "$lef" "$lib"; do
    if [ ! -f "$view" ]; then
      echo "macro_list: $view is missing" >&2
      exit 1
    fi
  done
  echo "$lef" >> "$out/macros.lef.list"
  echo "$lib" >> "$out/macros.lib.list"
  echo "$name" >> "$out/macros.names"
done
