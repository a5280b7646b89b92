#!/bin/bash
# Synthesizes the chip at COMMIT in a scratch clone and compares the netlist
# with flow/aenc/base/aenc_chip.v.gz; --write replaces that file instead
#
#   scripts/base_netlist.sh [--write] COMMIT

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

write=0
if [ "${1:-}" = --write ]; then write=1; shift; fi
commit=${1:?usage: scripts/base_netlist.sh [--write] COMMIT}

scratch=$(mktemp -d /var/tmp/base_netlist.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
git clone -q "$root" "$scratch/repo"
git -C "$scratch/repo" checkout -q "$commit"
make -C "$scratch/repo" --no-print-directory LEVEL=quant abstract
make -C "$scratch/repo" --no-print-directory LEVEL=aenc synth
built=$scratch/repo/build/synth/aenc/aenc_chip.v

if [ $write = 1 ]; then
  gzip -9 -n -c "$built" > flow/aenc/base/aenc_chip.v.gz
  echo "base netlist: written from $commit"
elif gunzip -c flow/aenc/base/aenc_chip.v.gz | cmp -s - "$built"; then
  echo "base netlist: same as synthesis at $commit"
else
  echo "base netlist: differs from synthesis at $commit"
  exit 1
fi
