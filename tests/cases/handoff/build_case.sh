#!/usr/bin/env bash
# Writes a small hand-off folder from the flat timing cases: the two-slice top with its real netlists,
# parasitics and constraints, and short stand-ins for the views that the check only counts.
# Usage: build_case.sh FOLDER [FILE_TO_DROP]
set -euo pipefail
folder=${1:?usage: build_case.sh FOLDER [FILE_TO_DROP]}
drop=${2:-}
cases=$(dirname "$0")/../timing
rm -rf "$folder"
mkdir -p "$folder/fbc_top" "$folder/fbc_slice"

cp "$cases/top.v" "$folder/fbc_top/fbc_top.v"
cp "$cases/slice.v" "$folder/fbc_slice/fbc_slice.v"
for corner in ss tt ff; do
  cp "$cases/top.spef" "$folder/fbc_top/fbc_top_$corner.spef"
  cp "$cases/slice.spef" "$folder/fbc_slice/fbc_slice_$corner.spef"
  echo "stand-in" > "$folder/fbc_top/fbc_top_$corner.lib"
  echo "stand-in" > "$folder/fbc_slice/fbc_slice_$corner.lib"
done
# A hand-off SDC is written after the tree is built, so its clocks are propagated.
{ cat "$cases/top.sdc"; echo "set_propagated_clock [all_clocks]"; } > "$folder/fbc_top/fbc_top.func.sdc"
for view in fbc_top/fbc_top.gds fbc_top/fbc_top.lef fbc_top/fbc_top.shift.sdc fbc_slice/fbc_slice.lef \
  fbc_slice/fbc_slice.func.sdc fbc_slice/fbc_slice.shift.sdc; do
  echo "stand-in" > "$folder/$view"
done

# MANIFEST
{
  printf 'file\tlevel\trole\tview\tcorner\tbytes\tsource\n'
  for path in $(cd "$folder" && find fbc_top fbc_slice -type f | sort); do
    level=${path%%/*}
    role=$([ "$level" = fbc_top ] && echo top || echo partition)
    printf '%s\t%s\t%s\t-\t-\t%s\ttests/cases/timing\n' "$path" "$level" "$role" "$(stat -c %s "$folder/$path")"
  done
} > "$folder/manifest.txt"

[ -z "$drop" ] || rm "$folder/$drop"
