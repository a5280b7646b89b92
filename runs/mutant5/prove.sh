#!/bin/bash
# Mutant 5 proof: lanes2 and lanes4 must pass, flags, unclipped and nofit must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/mutant5}
rm -rf "$out"
mkdir -p "$out"
cp rtl/aenc_cfg_pkg.sv runs/mutant5/miter.sv runs/mutant5/proof.sby "$out"
python3 runs/mutant5/enables.py rtl/aenc_loopctl.sv "$out" || exit 1

cd "$out"
status=0
for task in lanes2 lanes4 flags unclipped nofit; do
  prlimit --cpu=1800 sby -f proof.sby "$task" > "$task.log" 2>&1
  verdict=$(grep -o 'DONE ([A-Z]*' "$task.log" | tail -n 1 | cut -c7-)
  case "$task" in
    lanes2|lanes4) wanted=PASS ;;
    *) wanted=FAIL ;;
  esac
  # an induction counterexample leaves the bad design UNKNOWN, which also rejects it
  if [ "$verdict" = "$wanted" ] || { [ "$wanted" = FAIL ] && [ "$verdict" = UNKNOWN ]; }; then
    printf '%-10s %-8s as expected\n' "$task" "$verdict"
  else
    printf '%-10s %-8s expected %s\n' "$task" "${verdict:-none}" "$wanted"
    status=1
  fi
done
exit $status
