#!/usr/bin/env python3
# Primitive copy with a defined start state
import re
import sys

source, target, value = sys.argv[1], sys.argv[2], sys.argv[3]
if value not in ("0", "1"):
    sys.exit(f"start value {value} is neither 0 nor 1")

# hold every flop and latch primitive at the start value while start is high
# An initial statement in the primitive is not enough, because at time 0 the
# clock and data nets leave X in no fixed order, and the kit tables turn a
# data event under an X clock into X. Each sequential primitive gets a last
# input that sets its state while high and holds it as it falls. A module of
# the old name drives that input from port_trace_start, so the cell models
# instantiate it unchanged, provided every instance has a name.
def start_primitive(block):
    header = re.match(r"primitive\s+(\S+)\s*\((.*?)\)\s*;", block, re.S)
    name = header.group(1)
    ports = [port.strip() for port in header.group(2).split(",")]
    inputs = len(ports) - 1
    body = block[header.end():]
    lines = []
    in_table = False
    for line in body.splitlines(keepends=True):
        stripped = line.strip()
        if re.match(r"table\b", stripped):
            indent = re.match(r"^(\s*)", line).group(1)
            lines.append(f"{indent}input start;\n")
            in_table = True
        elif stripped.startswith("endtable"):
            lines.append(f"{row_indent}{'? ' * inputs}1 : ? : {value};\n")
            lines.append(f"{row_indent}{'? ' * inputs}(10) : ? : -;\n")
            in_table = False
        elif in_table and ":" in stripped and not stripped.startswith("//"):
            row_indent = re.match(r"^(\s*)", line).group(1)
            head, rest = line.split(":", 1)
            line = f"{head.rstrip()} 0 :{rest}"
        lines.append(line)
    primitive = f"primitive {name}_start ({', '.join(ports)}, start);" + "".join(lines)
    declarations = f"  output wire {ports[0]};\n" + "".join(f"  input wire {port};\n" for port in ports[1:])
    wrapper = (f"\nmodule {name} ({', '.join(ports)});\n{declarations}"
               f"  {name}_start state ({', '.join(ports)}, port_trace_start.active);\nendmodule\n")
    return primitive + wrapper


text = open(source).read()
pattern = re.compile(r"^primitive\s.*?endprimitive\n?", re.S | re.M)
started = 0
primitives = 0
parts = []
position = 0
for match in pattern.finditer(text):
    primitives += 1
    parts.append(text[position:match.start()])
    block = match.group(0)
    if re.search(r"^\s*reg\s+\w+\s*;", block, re.M):
        block = start_primitive(block)
        started += 1
    parts.append(block)
    position = match.end()
parts.append(text[position:])
if started == 0:
    sys.exit(f"{source}: found no flop or latch primitive")

# release the start state after time 0 and ahead of the first clock edge
parts.append(f"""
`timescale 1ns / 1ps
module port_trace_start;
  reg active;

  initial begin
    active = 1'b1;
    #1.0 active = 1'b0;
  end
endmodule
""")
open(target, "w").write("".join(parts))
print(f"port_traces: {target} holds {started} of {primitives} primitives at {value} until 1 ns")
