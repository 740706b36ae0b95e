"""Hawea-RSP hand-off stream contents"""

import sys

import klayout.db as db

path, readme = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
print(f"handoff gds: top cell {top.name}, {layout.cells()} cells")

# sort the cells under the top by kind
kinds = {"SRAM": "sky130_sram_", "standard cell": "sky130_fd_sc_hd__"}
found = {kind: [0, 0] for kind in kinds}
for index in top.each_child_cell():
    cell = layout.cell(index)
    for kind, prefix in kinds.items():
        if cell.name.startswith(prefix):
            found[kind][0] += 1
            drawn = not cell.bbox().empty()
            found[kind][1] += drawn

# describe each kind
lines = []
for kind, (count, drawn) in found.items():
    if count == 0:
        lines.append(f"No {kind} is placed in hawea_rsp.gds.")
        continue
    if drawn == count:
        state = "drawn inside the stream"
    elif drawn == 0:
        state = "referenced by name only, with no shapes in the stream"
    else:
        state = f"drawn for {drawn} and referenced only for {count - drawn}"
    lines.append(f"The {count} {kind} masters in hawea_rsp.gds are {state}.")
for line in lines:
    print(f"handoff gds: {line}")
with open(readme, "a") as stream:
    stream.write("\n".join(lines) + "\n")
if any(count == 0 or drawn < count for count, drawn in found.values()):
    sys.exit("handoff gds: FAIL the stream lacks some layouts")
