#!/bin/bash
# Fill of a level's GDS in parts side by side, merged into its top cell
set -euo pipefail

here=$(dirname "$(readlink -f "$0")")
input=${FILL_IN:-$GDS_IN}
parts=${FILL_PARTS:-4}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

pids=()
for part in $(seq 0 $((parts - 1))); do
  klayout -zz -r "$here/fill.py" -rd input="$input" -rd output="$work/fill_$part.gds" \
    -rd part="$part" -rd parts="$parts" -rd layers="${FILL_LAYERS:-}" > "$work/fill_$part.log" 2>&1 &
  pids+=($!)
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || { cat "$work/fill_$index.log"; echo "fill part $index failed"; exit 1; }
  grep "^Fill" "$work/fill_$index.log"
done

klayout -zz -r "$here/fill.py" -rd input="$input" -rd output="$GDS_OUT" \
  -rd merge="$(ls "$work"/fill_*.gds | tr '\n' ' ')"
