#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

: "${EQ_DIR:?}" "${EQ_TOP:?}" "${EQ_NETLIST:?}" "${EQ_RTL:?}" "${EQ_LIBS:?}"

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$EQ_DIR"
work=$(realpath "$EQ_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# Libraries
libraries=()
for lib in $EQ_LIBS; do
  cp "$lib" "in/$(basename "$lib")"
  libraries+=("in/$(basename "$lib")")
done

# Reference without the ports that the netlist drives otherwise
ref_args=(--top "$EQ_TOP" -o in/ref.v --findings in/ref.found)
for lib in "${libraries[@]}"; do ref_args+=(--lib "$lib"); done
for parameter in ${EQ_PARAMETERS:-}; do ref_args+=(-G "$parameter"); done
for box in ${EQ_BLACKBOXES:-}; do ref_args+=(--blackbox "$box"); done
for port in ${EQ_REMOVED_PORTS:-}; do ref_args+=(--remove-port "$port"); done
"${SYNTH_EXE:-gatesyn}" ref "${ref_args[@]}" $EQ_RTL

# A copy of the netlist in which those ports are plain wires
python3 - "$EQ_NETLIST" in/net.v ${EQ_REMOVED_PORTS:-} <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"eqcheck.sh: {port} is no port of {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck.sh: no declaration of output {port}")
    # The reference sweeps the pad cells that drove the port, so the copy
    # drops them too, or eqcheck finds boxes without a partner
    text = re.sub(rf"^\s*sg13g2_IOPad\w+\s+\S+\s*\([^;]*\.pad\({re.escape(port)}(\[\d+\])?\)[^;]*\);\n",
                  "", text, flags=re.M)
open(target, "w").write(text)
PYTHON

# Instance pins held at a constant in both designs, for inputs of a box
# that the layout rewires (EQ_HELD_PINS) and for outputs of a box that
# passes a held port on, such as an input pad (EQ_TIED_OUTPUTS). Entries are
# INSTANCE/PIN=VALUE.
python3 - in/ref.v in/net.v "${EQ_HELD_PINS:-}" "${EQ_TIED_OUTPUTS:-}" <<'PYTHON'
import re
import sys

reference, netlist, held, tied = sys.argv[1:]


def connection(text, entry, path):
    target, _, value = entry.partition("=")
    instance, _, pin = target.rpartition("/")
    if not (instance and pin and value):
        sys.exit(f"eqcheck.sh: entry {entry} is not INSTANCE/PIN=VALUE")
    starts = [match.end() for match in re.finditer(rf"\\?{re.escape(instance)}\s*\(", text)]
    if len(starts) != 1:
        sys.exit(f"eqcheck.sh: {len(starts)} instances {instance} in {path}")
    found = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, starts[0])
    if not found or text.find(";", starts[0]) < found.start():
        sys.exit(f"eqcheck.sh: {instance} has no pin {pin} in {path}")
    depth, end = 1, found.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        end += 1
    return found.end(), end - 1, value


for path in (reference, netlist):
    text = open(path).read()
    for entry in held.split():
        start, end, value = connection(text, entry, path)
        text = text[:start] + value + text[end:]
    for entry in tied.split():
        start, end, value = connection(text, entry, path)
        net = text[start:end].strip()
        if not net:
            sys.exit(f"eqcheck.sh: {entry} drives nothing in {path}")
        close = text.index("endmodule", end)
        text = text[:start] + text[end:close] + f"  assign {net} = {value};\n" + text[close:]
    open(path, "w").write(text)
PYTHON

# Hints from the synthesis of the same sources
hints=""
if [ -n "${EQ_HINTS:-}" ] && [ -d "$EQ_HINTS" ]; then
  cp -r "$EQ_HINTS" in/stages
  hints="hints: ['in/stages']"
fi

# An x in the reference may take any value only where the findings call for it
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/ref.found; then
  golden_x=dont_care
  echo "eqcheck.sh: the findings name unknown values, so golden_x is dont_care"
fi

constants=""
if [ -n "${EQ_CONSTANTS:-}" ]; then
  constants="constants: {$(echo "$EQ_CONSTANTS" | sed -e 's/=/: /g' -e 's/ \([a-z_]*:\)/, \1/g')}"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " ${EQ_CLOCKS:-clk} | sed 's/, $//')]"
  # Several clocks: glitches and crossings are left to sign-off
  [ "$(echo ${EQ_CLOCKS:-clk} | wc -w)" -gt 1 ] && echo "control_rule: off"
  [ -n "$constants" ] && echo "$constants"
  [ -n "$hints" ] && echo "$hints"
  echo "threads: ${EQ_THREADS:-4}"
  echo "budget_wall_s: ${EQ_BUDGET_S:-1800}"
  echo "report_json: report.json"
} > job.yaml

cat job.yaml
# Only exit 0 passes: a real fault can also end as 2, no answer
"${EQCHECK_EXE:-eqcheck}" --config job.yaml
