#!/usr/bin/env python3
# Cell model copy with flop delay
import re
import sys

source, target, delay = sys.argv[1], sys.argv[2], sys.argv[3]
pattern = re.compile(r"^(\s*)(sky130_fd_sc_hd__udp_(dff|dlatch)\S*)\s+(`UNIT_DELAY\s+)?(\w+)\s*\(\s*buf_Q\s*,")

# delay the state output of every flop and latch
# With zero delay a flop can pass its new value to the next flop in the same
# clock edge when that flop's clock arrives a delta later, behind a buffer or
# clock gate. Each copy drives buf_Q from the state element after the delay
# and leaves the rest of the cell unchanged.
lines = []
changed = 0
for line in open(source):
    match = pattern.match(line)
    if match:
        indent, primitive, instance = match.group(1), match.group(2), match.group(5)
        rest = line[match.end():]
        lines.append(f"{indent}wire buf_Q_state;\n")
        lines.append(f"{indent}{primitive} {instance} (buf_Q_state ,{rest}")
        lines.append(f"{indent}assign #{delay} buf_Q = buf_Q_state;\n")
        changed += 1
    else:
        lines.append(line)
if changed == 0:
    sys.exit(f"{source}: found no flop or latch to delay")
open(target, "w").writelines(lines)
print(f"scan_shift: {target} delays {changed} flop and latch outputs by {delay} ns")
