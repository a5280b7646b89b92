#!/bin/bash
# Mutant 29 proof: resets must pass, sync and nobypass must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/mutant29}
rm -rf "$out"
mkdir -p "$out"
cp rtl/aenc_rst_sync.sv rtl/aenc_resets.sv sim/cells/sg13g2_dfrbpq_1.v sim/cells/sg13g2_mux2_1.v \
   tb/mutant29/miter.sv tb/mutant29/proof.sby "$out" || exit 1

# The mutant: rst_n stuck at 1 at the bypass's test-mode input of u_rst_clk
sed 's/^module aenc_rst_sync (/module aenc_rst_sync_m29 (/; s/\.A1(rst_n_in),/.A1(1'"'"'b1),/' \
  rtl/aenc_rst_sync.sv > "$out/aenc_rst_sync_m29.sv"
# The stages without their bypass, which must let the mutant through
sed 's/\.A1(rst_n),/.A1(q),/' rtl/aenc_resets.sv > "$out/aenc_resets_nobypass.sv"
for pair in aenc_rst_sync:aenc_rst_sync_m29 aenc_resets:aenc_resets_nobypass; do
  if cmp -s "rtl/${pair%%:*}.sv" "$out/${pair#*:}.sv"; then
    echo "the edit for ${pair#*:} no longer applies to rtl/" >&2
    exit 1
  fi
done

cd "$out"
status=0
for task in resets sync nobypass; do
  prlimit --cpu=600 sby -f proof.sby "$task" > "$task.log" 2>&1
  verdict=$(grep -o 'DONE ([A-Z]*' "$task.log" | tail -n 1 | cut -c7-)
  case "$task" in
    resets) wanted=PASS ;;
    *) wanted=FAIL ;;
  esac
  if [ "$verdict" = "$wanted" ]; then
    printf '%-10s %-8s as expected\n' "$task" "$verdict"
  else
    printf '%-10s %-8s expected %s\n' "$task" "${verdict:-none}" "$wanted"
    status=1
  fi
done
exit $status
