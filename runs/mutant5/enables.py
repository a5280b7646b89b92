#!/usr/bin/env python3
"""Writes aenc_loopctl with its clock gates as register enables, for the proof.

With scan_en low the latch gate passes a clock edge exactly when its enable was
high before that edge, which a register enable on clk also does, so the copy
keeps the controller's behaviour in one clock domain. A second copy whose fit
ignores clipping serves as a bad design that the proof must reject.
"""
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
text = open(source).read()

gates = re.findall(r'aenc_clk_gate (\w+) \(\s*\.clk\(clk\),\s*\.en\((.*?)\),\s*'
                   r'\.test_en\(scan_en\),\s*\.gclk\((\w+)\)\s*\);', text, re.S)
if len(gates) != 4:
    sys.exit(f"expected the controller's four clock gates, found {len(gates)}")

for instance, enable, clock in gates:
    text = re.sub(r'aenc_clk_gate ' + instance + r' \(.*?\);',
                  f'logic {clock}_en;\n  assign {clock}_en = {enable};', text, count=1, flags=re.S)
    start = text.index(f'always_ff @(posedge {clock} or negedge rst_n)')
    text = text[:start] + text[start:].replace(f'posedge {clock} or', 'posedge clk or', 1)
    branch = text.index('end else', start)
    text = text[:branch] + f'end else if ({clock}_en)' + text[branch + len('end else'):]

open(f'{folder}/loopctl_en.sv', 'w').write(text)

fit = "fit <= (bit_total <= 13'(budget)) && !clipped;"
if fit not in text:
    sys.exit('fit assignment not found')
open(f'{folder}/loopctl_nofit.sv', 'w').write(text.replace(fit, "fit <= (bit_total <= 13'(budget));"))
