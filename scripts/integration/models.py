#!/usr/bin/env python3
# Timing model limits from the hand-off check

import argparse
import os
import re

from tables import InputError, list_table, literal, read_text, report, stop, write

TOOL = "models"
CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]
CLOCKS = {"clk_core", "clk_cfg"}
RESETS = {"rst_core_n", "rst_cfg_n"}
LINE = re.compile(r"^port (\S+) (input|output) setup (-?\d+\.\d+|none) hold (-?\d+\.\d+|none)$")


def read_ports(path):
    ports = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise InputError(f"{path} line {number}: unparsed line {line!r}")
        name, direction, setup, hold = match.groups()
        ports[name] = (direction, setup, hold)
    if not ports:
        raise InputError(f"{path} lists no port")
    return ports


def group(name):
    return name.split("[")[0]


# top slack less block slack for each kind of path
def differences(block, top, block_path):
    if set(block) != set(top):
        raise InputError(f"the block and the top of {block_path} time different ports")
    kinds = {}
    for name in sorted(block):
        if group(name) in CLOCKS:
            continue
        direction = block[name][0]
        if top[name][0] != direction:
            raise InputError(f"{name} is {direction} in the block and {top[name][0]} at the top")
        for index, check in ((1, "setup"), (2, "hold")):
            ours, theirs = block[name][index], top[name][index]
            if ours == "none" and theirs == "none":
                continue
            if "none" in (ours, theirs):
                raise InputError(f"{name} {check} is timed on one side only in {block_path}")
            if group(name) in RESETS:
                kind = f"reset {check}"
            elif (direction, check) == ("output", "hold"):
                kind = "output hold"
            else:
                kind = "judged"
            value = float(theirs) - float(ours)
            if kind not in kinds or abs(value) > abs(kinds[kind][0]):
                kinds[kind] = (value, name)
    for kind in ("judged", "output hold", "reset setup"):
        if kind not in kinds:
            raise InputError(f"{block_path} and its top give no {kind} slack")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="timing model limits from the hand-off check")
    parser.add_argument("check", help="work folder of make handoff-check")
    parser.add_argument("--run", required=True, help="run that built the layout, for the caption")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = []
        sources = []
        for short, name in CORNERS:
            block_path = os.path.join(args.check, f"block_{short}.txt")
            top_path = os.path.join(args.check, f"top_{short}.txt")
            kinds = differences(read_ports(block_path), read_ports(top_path), block_path)
            sources += [block_path, top_path]
            cells = [f"{kinds[kind][0]:+.3f} ({literal(kinds[kind][1])})"
                     for kind in ("judged", "output hold", "reset setup")]
            rows.append([name] + cells)
            report(TOOL, f"{short}: worst judged {cells[0]}, output hold {cells[1]}, reset setup {cells[2]}")
        table = list_table(f"Top slack less block slack, worst port of each kind, {args.run}", [
            "Corner", "Data ports, setup and input hold (ns)", "Output hold (ns)", "Reset pins (ns)"],
            rows, widths=[19, 27, 27, 27])
        write(args.out, "scripts/integration/models.py", [args.check + "/{block,top}_{ss,tt,ff}.txt"], [table])
    except InputError as error:
        stop(TOOL, error)
    report(TOOL, f"wrote {args.out}")


if __name__ == "__main__":
    main()
