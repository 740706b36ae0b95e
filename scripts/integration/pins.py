#!/usr/bin/env python3
# Pin table of the block abstract

import argparse
import re

import lef
from tables import InputError, list_table, literal, number, report, stop, write

TOOL = "pins"

# pin order along each edge, in the direction of travel
EDGE_ORDER = {
    "north": ["in_valid", "in_ready", "in_gate", "in_last", "in_data", "out_valid", "out_ready", "out_data"],
    "west": ["clk_core", "rst_core_n", "clk_cfg", "rst_cfg_n", "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata",
             "cfg_ack", "cfg_rdata", "test_mode", "scan_en", "scan_in", "scan_out"],
}
TRAVEL = {"north": "west to east", "south": "west to east", "west": "north to south", "east": "north to south"}
EDGES = ("north", "west", "south", "east")
BIT = re.compile(r"^(?P<base>[^\[]+)(?:\[(?P<index>\d+)\])?$")
GRID = 1e-6


def split(name):
    match = BIT.match(name)
    index = match.group("index")
    return match.group("base"), None if index is None else int(index)


# find the one die edge that every shape of a pin touches
def place(pin, width, height):
    edges = set()
    for layer, x0, y0, x1, y1 in pin.shapes:
        touched = [edge for edge, touches in (
            ("north", abs(y1 - height) < GRID), ("south", abs(y0) < GRID),
            ("west", abs(x0) < GRID), ("east", abs(x1 - width) < GRID)) if touches]
        where = f"{layer} {number(x0)} {number(y0)} {number(x1)} {number(y1)}"
        if not touched:
            raise InputError(f"pin {pin.name}: shape {where} touches no die edge")
        if len(touched) > 1:
            raise InputError(f"pin {pin.name}: shape {where} touches the {' and '.join(touched)} edges")
        edges.add(touched[0])
    if len(edges) > 1:
        raise InputError(f"pin {pin.name} has shapes on the {' and '.join(sorted(edges))} edges")
    edge = edges.pop()
    layers = sorted({shape[0] for shape in pin.shapes})
    if len(layers) > 1:
        raise InputError(f"pin {pin.name} has shapes on {' and '.join(layers)}")
    layer, x0, y0, x1, y1 = pin.shapes[0]
    position = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
    size = f"{number(x1 - x0)} x {number(y1 - y0)}"
    return edge, layers[0], position, size


def travel_key(edge, position):
    return position if edge in ("north", "south") else -position


# compare the order along an edge with the planned one
def check_order(edge, names):
    if edge not in EDGE_ORDER:
        raise InputError(f"the {edge} edge carries {literal_list(names)}, and the plan puts no pin there")
    found = [split(name) for name in names]
    expected_bases = EDGE_ORDER[edge]
    bases = []
    for base, _ in found:
        if not bases or bases[-1] != base:
            bases.append(base)
    if bases != expected_bases:
        raise InputError(f"the {edge} edge carries the groups {' '.join(bases)} from {TRAVEL[edge]}, "
                         f"where the plan has {' '.join(expected_bases)}")
    for (base, index), (next_base, next_index) in zip(found, found[1:]):
        if base == next_base and index is not None and next_index != index + 1:
            raise InputError(f"the {edge} edge has {base}[{next_index}] after {base}[{index}] "
                             f"from {TRAVEL[edge]}")


def literal_list(names):
    return " ".join(names[:6]) + (" ..." if len(names) > 6 else "")


# merge the bits of a bus that follow each other into one row
def runs(edge, placed):
    groups = []
    for name, direction, layer, position, size in placed:
        base, index = split(name)
        if groups:
            group = groups[-1]
            last_base, last_index = split(group["names"][-1])
            if (base == last_base and index is not None and last_index is not None and index == last_index + 1
                    and direction == group["direction"] and layer == group["layer"]):
                group["names"].append(name)
                group["positions"].append(position)
                group["sizes"].add(size)
                continue
        groups.append({"names": [name], "positions": [position], "direction": direction, "layer": layer,
                       "sizes": {size}})
    axis = "x" if edge in ("north", "south") else "y"
    rows = []
    for group in groups:
        names, positions = group["names"], group["positions"]
        size = group["sizes"].pop() if len(group["sizes"]) == 1 else "varies"
        if len(names) == 1:
            label, span, pitch = literal(names[0]), f"{axis} {number(positions[0])}", "single"
        else:
            label = f"{literal(names[0])} to {literal(names[-1])}"
            span = f"{axis} {number(positions[0])} to {number(positions[-1])}"
            steps = [abs(second - first) for first, second in zip(positions, positions[1:])]
            low, high = number(min(steps)), number(max(steps))
            pitch = low if low == high else f"{low} to {high}"
        rows.append([label, len(names), group["direction"].lower(), edge, group["layer"], size, span, pitch])
    return rows


def main():
    parser = argparse.ArgumentParser(description="pin table of the block abstract")
    parser.add_argument("lef")
    parser.add_argument("--run", required=True, help="run that built the layout, for the caption")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macro = lef.read(args.lef)
        report(TOOL, f"read {len(macro.pins)} pins of {macro.name} ({number(macro.width)} x "
                     f"{number(macro.height)} um) from {args.lef}")

        # place every signal pin on its edge
        by_edge = {edge: [] for edge in EDGES}
        supplies = []
        for pin in macro.pins.values():
            if pin.use in ("POWER", "GROUND"):
                supplies.append(pin.name)
                continue
            edge, layer, position, size = place(pin, macro.width, macro.height)
            by_edge[edge].append((pin.name, pin.direction, layer, position, size))

        # check the order and tabulate each edge
        rows = []
        for edge in EDGES:
            placed = sorted(by_edge[edge], key=lambda item: travel_key(edge, item[3]))
            if not placed:
                continue
            check_order(edge, [item[0] for item in placed])
            report(TOOL, f"{edge} edge: {len(placed)} pins in the planned order from {TRAVEL[edge]}")
            rows.extend(runs(edge, placed))
        missing = [edge for edge in EDGE_ORDER if not by_edge[edge]]
        if missing:
            raise InputError(f"no pin on the {' or '.join(missing)} edge")
        if not supplies:
            raise InputError("no supply pin")
        report(TOOL, f"supply pins {' '.join(sorted(supplies))} left to the power table")

        table = list_table(f"Signal pins of the abstract, {args.run}, along each edge",
                           ["Pins", "Count", "Direction", "Edge", "Layer", "Shape (um)", "Centre (um)",
                            "Pitch (um)"], rows, widths=[28, 7, 9, 7, 7, 10, 20, 12])
        write(args.out, "scripts/integration/pins.py", [args.lef], [table])
    except InputError as error:
        stop(TOOL, error)
    report(TOOL, f"wrote {args.out}, {len(rows)} rows")


if __name__ == "__main__":
    main()
