#!/usr/bin/env python3
# Netlist copy with one output bit inverted
import re
import sys

source, target, port, bit = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
top = "hawea_rsp"
text = open(source).read()

# rename the top so that a wrapper can take its place
text, renamed = re.subn(rf"^module {top}\b", f"module {top}_inverted", text, count=1, flags=re.M)
if renamed != 1:
    sys.exit(f"port_traces: {source} has no module {top}")

# read the port declarations of the top
start = text.index(f"module {top}_inverted")
body = text[start:text.index("endmodule", start)]
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
names = [name for _, _, name in ports]
widths = {name: width for _, width, name in ports}
outputs = [name for direction, _, name in ports if direction == "output"]
if port not in outputs:
    sys.exit(f"port_traces: {port} is not an output of {top} in {source}")
high = int(widths[port][1:].split(":")[0]) if widths[port] else 0
if bit > high:
    sys.exit(f"port_traces: {port} has no bit {bit}")

# wrap the top and invert the one bit at its port
lines = [f"module {top} ({', '.join(names)});"]
for direction, width, name in ports:
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append(f"  wire {widths[port] + ' ' if widths[port] else ''}{port}_inner;")
connections = ", ".join(f".{name}({name + '_inner' if name == port else name})" for name in names)
lines.append(f"  {top}_inverted core ({connections});")
lines.append(f"  assign {port} = {port}_inner ^ ({high + 1}'b1 << {bit});")
lines.append("endmodule")
open(target, "w").write(text + "\n" + "\n".join(lines) + "\n")
print(f"port_traces: {target} inverts {port}[{bit}] of {source}")
