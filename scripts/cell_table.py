#!/usr/bin/env python3
# Cell table by unit

import argparse
import os
import re
import sys
from decimal import Decimal

SUMMARY_ITEMS = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
                 "memories", "memory bits", "processes", "cells", "submodules"}
ROW = re.compile(r"^\s*(?P<count>\d+|-)\s+(?P<area>-|[0-9.]+(?:[eE][+-]?\d+)?) (?P<indent>\s*)(?P<name>\S.*?)\s*$")
HEADER = re.compile(r"^\s+(\+-+(Local )?Count|\|\s+\+-(Local )?Area|\|\s+\|\s*$)")
CHIP_AREA = re.compile(r"^\s+Chip area for (?P<top>top )?module '\\(?P<name>.+)': (?P<area>[0-9.]+)$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: (?P<area>[0-9.]+) \([0-9.]+%\)$")

# Give multipliers a row of their own wherever they sit in a unit.
SEPARATE_KINDS = ("rsp_mul",)

# Allow 0.01 um2 between summed areas and the report's totals, because every
# block's area is printed rounded to six decimals.
AREA_TOLERANCE = 0.01


class ReportError(Exception):
    pass


class Block:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.cells = None
        self.types = {}
        self.type_areas = {}
        self.submodule_count = None
        self.submodules = {}
        self.area = None
        self.sequential = None


def module_type(name):
    return name.split("$", 1)[0]


def instance_name(name):
    return name.split("$", 1)[1].split(".")[-1] if "$" in name else name


def printed_tolerance(text):
    exponent = Decimal(text).as_tuple().exponent
    return float(Decimal(5) * Decimal(10) ** (exponent - 1))


# read the report into blocks
def parse(path):
    blocks = {}
    hierarchy = []
    totals = Block("design hierarchy", 0)
    block = None
    section = None
    in_hierarchy = False
    headers_seen = 0
    with open(path) as report:
        lines = report.read().splitlines()
    for number, line in enumerate(lines, 1):
        def unparsed(why):
            return ReportError(f"{path}:{number}: {why}: {line.strip()!r}")

        title = re.match(r"^=== (.+) ===$", line)
        if title:
            name = title.group(1)
            if name == "design hierarchy":
                in_hierarchy = True
                block = totals
            else:
                if in_hierarchy:
                    raise unparsed("module block after the design hierarchy")
                if name in blocks:
                    raise unparsed("module block given twice")
                block = Block(name, number)
                blocks[name] = block
            section = None
            headers_seen = 0
            continue
        if not line.strip():
            continue
        if block is None:
            if re.match(r"^\d+\. Printing statistics\.$", line.strip()):
                continue
            raise unparsed("text before the first module block")
        if HEADER.match(line):
            if "Count" in line:
                headers_seen += 1
            continue

        match = CHIP_AREA.match(line)
        if match:
            if match.group("name") != block.name and not (block is totals and match.group("top")):
                raise unparsed(f"area line names another module than {block.name}")
            if block.area is not None:
                raise unparsed("second area line in one block")
            block.area = float(match.group("area"))
            if block is totals:
                block.name = match.group("name")
            continue
        match = SEQUENTIAL.match(line)
        if match:
            if block.area is None or block.sequential is not None:
                raise unparsed("sequential area out of place")
            block.sequential = float(match.group("area"))
            continue

        match = ROW.match(line)
        if not match:
            raise unparsed("unparsed line")
        count = match.group("count")
        name = match.group("name")
        indent = len(match.group("indent"))

        # read the hierarchy, one line per instance with local counts below the top
        if block is totals and headers_seen == 1:
            if count == "-":
                raise unparsed("hierarchy line without a count")
            hierarchy.append((number, int(count), match.group("area"), indent, name))
            continue

        if indent == 0:
            if name not in SUMMARY_ITEMS:
                raise unparsed("unknown summary item")
            if name == "cells":
                block.cells = int(count)
                section = "cells"
            elif name == "submodules":
                block.submodule_count = int(count)
                section = "submodules"
            continue
        if indent != 2 or count == "-":
            raise unparsed("unexpected indentation or count")
        if section == "cells":
            if name in block.types:
                raise unparsed("cell type given twice")
            block.types[name] = int(count)
            block.type_areas[name] = match.group("area")
        elif section == "submodules":
            if name in block.submodules:
                raise unparsed("submodule given twice")
            block.submodules[name] = (int(count), match.group("area"))
        else:
            raise unparsed("cell or submodule line outside its list")

    # check each block against itself
    if not blocks:
        raise ReportError(f"{path}: no module block")
    if totals.area is None:
        raise ReportError(f"{path}: no design hierarchy with the top module's totals")
    for block in list(blocks.values()) + [totals]:
        where = f"{path}:{block.line}: {block.name}"
        if block.cells is None or block.area is None or block.sequential is None:
            raise ReportError(f"{where}: block lacks its cell count, area or sequential area")
        if sum(block.types.values()) != block.cells:
            raise ReportError(f"{where}: cell types add up to {sum(block.types.values())}, "
                              f"the block says {block.cells}")
        counted = sum(count for count, _ in block.submodules.values())
        if counted != (block.submodule_count or 0):
            raise ReportError(f"{where}: {counted} submodules listed, the block says {block.submodule_count}")
    return blocks, hierarchy, totals


def is_flip_flop(cell, pattern):
    return re.search(pattern, cell) is not None


# roll every instance into its unit and kind
def roll_up(blocks, top, args):
    rows = {}
    seen = set()
    instances = []

    def add(unit, kind, block, multiple, root):
        key = (unit, kind)
        row = rows.setdefault(key, {"instances": 0, "modules": 0, "cells": 0, "flops": 0, "area": 0.0,
                                    "macros": 0, "macro_area": 0.0})
        row["modules"] += multiple
        if root:
            row["instances"] += multiple
        macros = {cell: count for cell, count in block.types.items() if re.search(args.macro, cell)}
        standard = {cell: count for cell, count in block.types.items() if cell not in macros}
        flops = sum(count for cell, count in standard.items() if is_flip_flop(cell, args.flip_flop))
        if (flops > 0) != (block.sequential > 0):
            raise ReportError(f"{block.name}: {flops} flip-flops against {block.sequential} um2 "
                              f"of sequential area")
        macro_area = 0.0
        if macros:
            lossy = [cell for cell in standard if "e" in block.type_areas[cell].lower()]
            if lossy:
                raise ReportError(f"{block.name}: holds a macro, and the area of {lossy[0]} is printed "
                                  f"too coarsely to split it off")
            macro_area = block.area - sum(float(block.type_areas[cell]) for cell in standard)
        row["cells"] += multiple * sum(standard.values())
        row["flops"] += multiple * flops
        row["area"] += multiple * (block.area - macro_area)
        row["macros"] += multiple * sum(macros.values())
        row["macro_area"] += multiple * macro_area

    def walk(name, multiple, unit, kind, depth):
        if name not in blocks:
            raise ReportError(f"submodule {name} has no block in the report")
        block = blocks[name]
        seen.add(name)
        instances.append((name, multiple))
        if depth == 0:
            add(("top", name), ("own", name), block, multiple, True)
        root = False
        if depth == 1:
            unit = ("unit", name)
            kind = ("own", name)
            root = True
        elif depth == 2 or module_type(name) in SEPARATE_KINDS:
            kind = ("kind", module_type(name))
            root = True
        if depth > 0:
            add(unit, kind, block, multiple, root)
        for child, (count, _) in block.submodules.items():
            walk(child, multiple * count, unit, kind, depth + 1)

    walk(top, 1, None, None, 0)
    orphans = sorted(set(blocks) - seen)
    if orphans:
        raise ReportError(f"block {orphans[0]} is not reached from {top} ({len(orphans)} such blocks)")
    return rows, instances


# compare the roll-up with the report's own totals
def check_totals(blocks, hierarchy, totals, rows, instances):
    local = {}
    cells = 0
    area = 0.0
    sequential = 0.0
    for name, multiple in instances:
        block = blocks[name]
        cells += multiple * block.cells
        area += multiple * block.area
        sequential += multiple * block.sequential
        for cell, count in block.types.items():
            local[cell] = local.get(cell, 0) + multiple * count
    if cells != totals.cells:
        raise ReportError(f"total cells: the blocks add up to {cells}, the report's total is {totals.cells}")
    for cell in sorted(set(local) | set(totals.types)):
        if local.get(cell, 0) != totals.types.get(cell, 0):
            raise ReportError(f"total {cell}: the blocks add up to {local.get(cell, 0)}, "
                              f"the report's total is {totals.types.get(cell, 0)}")
    if abs(area - totals.area) > AREA_TOLERANCE:
        raise ReportError(f"total area: the blocks add up to {area:.6f} um2, the report's total is "
                          f"{totals.area:.6f} um2")
    if abs(sequential - totals.sequential) > AREA_TOLERANCE:
        raise ReportError(f"sequential area: the blocks add up to {sequential:.6f} um2, the report's total "
                          f"is {totals.sequential:.6f} um2")
    rolled = sum(row["cells"] + row["macros"] for row in rows.values())
    if rolled != totals.cells:
        raise ReportError(f"the table holds {rolled} cells, the report's total is {totals.cells}")
    rolled_area = sum(row["area"] + row["macro_area"] for row in rows.values())
    if abs(rolled_area - totals.area) > AREA_TOLERANCE:
        raise ReportError(f"the table holds {rolled_area:.6f} um2, the report's total is {totals.area:.6f} um2")

    # check every hierarchy line against its block
    if not hierarchy:
        raise ReportError("the design hierarchy lists no instance")
    listed = set()
    for number, count, _, _, name in hierarchy:
        if name == totals.name:
            expected = totals.cells
        elif name in blocks:
            expected = blocks[name].cells
        else:
            raise ReportError(f"line {number}: hierarchy names {name}, which has no block")
        if count != expected:
            raise ReportError(f"line {number}: hierarchy gives {name} {count} cells, its block {expected}")
        listed.add(name)
    missing = sorted({name for name, _ in instances} - listed)
    if missing:
        raise ReportError(f"{missing[0]} is missing from the design hierarchy")

    # check each unit's area against the report's rounded figure
    unit_area = {}
    for (unit, _), row in rows.items():
        unit_area[unit[1]] = unit_area.get(unit[1], 0.0) + row["area"] + row["macro_area"]
    for name, (count, printed) in totals.submodules.items():
        if printed == "-":
            raise ReportError(f"the report gives no area for unit {name}")
        if name not in unit_area:
            raise ReportError(f"the report's unit {name} is not in the table")
        if abs(unit_area[name] / count - float(printed)) > printed_tolerance(printed) + AREA_TOLERANCE:
            raise ReportError(f"unit {name}: {unit_area[name]:.1f} um2 in the table, {printed} in the report")


def figure(value):
    return f"{value:,}"


# write the list-table
def table(rows, totals, source, args):
    units = {}
    for (unit, kind), row in rows.items():
        units.setdefault(unit, {})[kind] = row
    standard_cells = sum(row["cells"] for row in rows.values())
    standard_area = sum(row["area"] for row in rows.values())
    macro_count = sum(row["macros"] for row in rows.values())
    macro_area = sum(row["macro_area"] for row in rows.values())

    def merged(kinds):
        total = {"instances": 0, "cells": 0, "flops": 0, "area": 0.0}
        for row in kinds.values():
            total["instances"] += row["modules"]
            for key in ("cells", "flops", "area"):
                total[key] += row[key]
        return total

    def line(label, row, share=True):
        share_text = f"{100.0 * row['cells'] / standard_cells:.1f}%" if share else ""
        return [label, figure(row["instances"]), figure(row["cells"]), figure(row["flops"]),
                figure(round(row["area"])), share_text]

    body = []
    ranked = sorted(units.items(), key=lambda item: -merged(item[1])["cells"])
    for unit, kinds in ranked:
        whole = merged(kinds)
        if unit[0] == "top":
            body.append(line(f"``{unit[1]}`` top-level glue", whole))
            continue
        body.append(line(f"``{instance_name(unit[1])}`` (``{module_type(unit[1])}``)", whole))
        if len(kinds) > 1 and whole["cells"] >= args.split_share * standard_cells:
            parts = sorted(kinds.items(), key=lambda item: -item[1]["cells"])
            for (kind, name), row in parts:
                label = "own logic" if kind == "own" else f"``{name}``"
                body.append(line(f"{instance_name(unit[1])} / {label}", row))
    modules = sum(row["modules"] for row in rows.values())
    body.append(line("standard cells", {"instances": modules, "cells": standard_cells, "flops":
                                        sum(row["flops"] for row in rows.values()), "area": standard_area}))
    body.append(line("SRAM macros", {"instances": macro_count, "cells": macro_count, "flops": 0,
                                     "area": macro_area}, share=False))
    body.append(line("report total", {"instances": modules, "cells": totals.cells, "flops":
                                      sum(row["flops"] for row in rows.values()), "area": totals.area},
                     share=False))

    out = [f".. Generated by scripts/cell_table.py from {source}; do not edit.", "",
           ".. list-table:: Synthesized cells by unit",
           "   :header-rows: 1", "   :widths: 40 12 12 12 14 10", ""]
    header = ["Unit or part", "Instances", "Cells", "Flip-flops", "Cell area (um2)", "Share of cells"]
    for cells in [header] + body:
        out.append(f"   * - {cells[0]}")
        for cell in cells[1:]:
            out.append(f"     - {cell}" if cell else "     -")
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Cell table by unit from a Yosys hierarchical stat report")
    parser.add_argument("report", help="synth_stat.txt")
    parser.add_argument("--out", help="table file; stdout if not given")
    parser.add_argument("--macro", default=r"sram|^RM_IHPSG13", help="cell names counted as macros")
    parser.add_argument("--flip-flop", default=r"_s?e?df[a-z]*_\d+$", help="cell names counted as flip-flops")
    parser.add_argument("--split-share", type=float, default=0.05,
                        help="list the parts of a unit that holds at least this share of the standard cells")
    args = parser.parse_args()

    print(f"cell_table: reading {args.report}", file=sys.stderr)
    try:
        blocks, hierarchy, totals = parse(args.report)
        print(f"cell_table: {len(blocks)} module blocks, {totals.cells} cells in the report's total",
              file=sys.stderr)
        if totals.name not in blocks:
            raise ReportError(f"the top module {totals.name} has no block of its own")
        rows, instances = roll_up(blocks, totals.name, args)
        check_totals(blocks, hierarchy, totals, rows, instances)
    except (OSError, ReportError) as error:
        print(f"cell_table: FAIL {error}", file=sys.stderr)
        return 1

    text = table(rows, totals, args.report, args)
    standard = sum(row["cells"] for row in rows.values())
    print(f"cell_table: totals agree: {totals.cells} cells ({standard} standard cells, "
          f"{totals.cells - standard} macros), {totals.area:.1f} um2", file=sys.stderr)
    if args.out:
        scratch = args.out + ".part"
        with open(scratch, "w") as table_file:
            table_file.write(text)
        os.replace(scratch, args.out)
        print(f"cell_table: wrote {args.out}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
