#!/bin/bash
# Seal ring, then Activ, GatPoly and metal fill, on the chip's GDS
set -euo pipefail

common=$(dirname "$(readlink -f "$0")")/../common
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# Die size from the DEF, in microns
read -r units x0 y0 x1 y1 < <(awk '
  $1 == "UNITS" { units = $4 }
  $1 == "DIEAREA" { print units, $3, $4, $7, $8; exit }' "$GDS_DEF")
width=$(python3 -c "print(($x1 - $x0) / $units)")
height=$(python3 -c "print(($y1 - $y0) / $units)")

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The kit's seal ring script lays its width along y and its height along x,
# which a square die hid: the die's height goes in as its width
klayout -n sg13g2 -zz -r "$scripts/sealring.py" \
  -rd width="$height" -rd height="$width" -rd input="$GDS_IN" -rd output="$work/sealed.gds"

FILL_IN=$work/sealed.gds "$common/fill.sh"
