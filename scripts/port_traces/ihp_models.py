#!/usr/bin/env python3
# IHP cell model copy with flop delay
import re
import sys

source, target, delay, precision = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
pattern = re.compile(r"^(\s*)(ihp_(dff|latch)\w*)\s+(\w+\s+)?\(\s*(\w+)\s*,")

# delay the state output of every flop and latch
# With zero delay a flop behind a clock gate is clocked a few deltas after
# the flops that feed it, and takes their new values. The copy drives each
# state net after the delay, in a finer time precision that the delay needs,
# and leaves the rest of the cell unchanged. Each instance gets a name,
# because the primitive copy of udp_start.py turns the flops and latches into
# modules.
lines = []
changed = 0
for line in open(source):
    line = re.sub(r"^`timescale\s+1ns\s*/\s*10ps", f"`timescale 1ns/{precision}", line)
    match = pattern.match(line)
    if match:
        indent, primitive, instance, output = match.group(1), match.group(2), match.group(4) or "state ", match.group(5)
        rest = line[match.end():]
        lines.append(f"{indent}wire {output}_state;\n")
        lines.append(f"{indent}{primitive} {instance}({output}_state,{rest}")
        lines.append(f"{indent}assign #{delay} {output} = {output}_state;\n")
        changed += 1
    else:
        lines.append(line)
if changed == 0:
    sys.exit(f"{source}: found no flop or latch to delay")
open(target, "w").writelines(lines)
print(f"port_traces: {target} delays {changed} flop and latch outputs by {delay} ns")
