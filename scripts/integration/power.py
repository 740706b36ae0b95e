#!/usr/bin/env python3
# Supply straps, feed points and IR drop

import argparse
import json
import re
import tomllib

import lef
from tables import InputError, list_table, literal, number, read_text, report, stop, write

TOOL = "power"
SUPPLY_VOLTS = 1.8
GRID = 1e-6
DROP = re.compile(r"^(?P<percent>[0-9.]+) % \(at most (?P<limit>[0-9.]+)\), (?P<millivolts>[0-9.]+) mV "
                  r"at (?P<where>\S+) \((?P<x>[0-9.]+), (?P<y>[0-9.]+)\)$")


def load_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"cannot parse {path}: {error}")


# read the feed points and the limits that the configuration includes
def read_config(path):
    config = load_toml(path)
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        for key, value in load_toml(included).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise InputError(f"{path} gives no [power] sources")
    limit = config.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise InputError(f"{path} and its includes give no limits.ir_drop_pct")
    macro_power = config.get("power", {}).get("macro_mw", {})
    return sources, float(limit), macro_power


# group the met5 shapes of a supply pin into straps
def straps(pin, width):
    rows = {}
    for layer, x0, y0, x1, y1 in pin.shapes:
        if layer != "met5":
            raise InputError(f"supply pin {pin.name} has a shape on {layer}, where only met5 is expected")
        if x1 - x0 < y1 - y0 - GRID:
            raise InputError(f"supply pin {pin.name} has an upright shape at x {number(x0)}")
        rows.setdefault((y0, y1), []).append((x0, x1))
    result = []
    for (y0, y1), spans in sorted(rows.items()):
        spans.sort()
        result.append({"y0": y0, "y1": y1, "spans": spans,
                       "west": any(abs(x0) < GRID for x0, _ in spans),
                       "east": any(abs(x1 - width) < GRID for _, x1 in spans),
                       "full": any(abs(x0) < GRID and abs(x1 - width) < GRID for x0, x1 in spans)})
    return result


# match each feed point to a strap end
def feed(net, rows, points, width):
    for point in points:
        if len(point) != 3 or point[0] != "met5":
            raise InputError(f"feed point {point} of {net} is not a met5 point")
        _, x, y = point
        hits = [row for row in rows if row["y0"] <= y <= row["y1"]
                and any(x0 <= x <= x1 for x0, x1 in row["spans"])]
        if not hits:
            raise InputError(f"feed point of {net} at x {number(x)} y {number(y)} lies on no met5 shape of {net}")
        side = "west" if x < width / 2 else "east"
        if not hits[0][side]:
            raise InputError(f"feed point of {net} at x {number(x)} y {number(y)} is not at a strap end")
        hits[0].setdefault("feeds", set()).add(side)
    for row in rows:
        for side in ("west", "east"):
            if row[side] and side not in row.get("feeds", set()):
                raise InputError(f"the {net} strap at y {number(row['y0'])} reaches the {side} edge "
                                 f"and has no feed point there")


def pitch_text(rows):
    centres = [(row["y0"] + row["y1"]) / 2 for row in rows]
    steps = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
    if not steps:
        return "single"
    return number(steps[0]) if len(steps) == 1 else f"{number(steps[0])} to {number(steps[-1])}"


def other_text(rows):
    parts = []
    for row in rows:
        spans = " and ".join(f"{number(x0)} to {number(x1)}" for x0, x1 in row["spans"])
        reach = ("reaching neither edge" if not (row["west"] or row["east"])
                 else f"reaching the {'west' if row['west'] else 'east'} edge only")
        parts.append(f"y {number(row['y0'])} to {number(row['y1'])}, x {spans}, {reach}")
    return "; ".join(parts) if parts else "none"


# read the IR-drop items of a sign-off report
def read_drop(path):
    try:
        data = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"cannot parse {path}: {error}")
    check = data.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise InputError(f"{path} has no items of the ir check")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            raise InputError(f"{path}: unparsed ir item {item.get('name')!r}")
        fields = DROP.match(item.get("text", ""))
        if not fields:
            raise InputError(f"{path}: unparsed ir item text {item.get('text')!r}")
        drops[match.group(1)] = dict(fields.groupdict(), status=item.get("status"))
    return data, check, drops


def main():
    parser = argparse.ArgumentParser(description="supply straps, feed points and IR drop")
    parser.add_argument("lef")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--report", required=True, help="sign-off report.json of the layout")
    parser.add_argument("--run", required=True, help="run that built the layout, for the captions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macro = lef.read(args.lef)
        sources, limit, macro_power = read_config(args.config)
        report(TOOL, f"read {macro.name} from {args.lef} and {sum(map(len, sources.values()))} feed points "
                     f"from {args.config}")

        # straps and feed points of each supply pin
        strap_rows = []
        supplies = sorted(name for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND"))
        if sorted(sources) != supplies:
            raise InputError(f"the abstract's supply pins {' '.join(supplies)} differ from the feed points' "
                             f"nets {' '.join(sorted(sources))}")
        for net in supplies:
            rows = straps(macro.pins[net], macro.width)
            full = [row for row in rows if row["full"]]
            if not full:
                raise InputError(f"{net} has no strap from edge to edge")
            feed(net, rows, sources[net], macro.width)
            widths = sorted({number(row["y1"] - row["y0"]) for row in full})
            first, last = full[0], full[-1]
            strap_rows.append([
                literal(net), len(full), " and ".join(widths), pitch_text(full),
                f"{number((first['y0'] + first['y1']) / 2)} to {number((last['y0'] + last['y1']) / 2)}",
                f"{len(sources[net])}, at both ends of every such strap", other_text([row for row in rows if not row["full"]])])
            report(TOOL, f"{net}: {len(full)} straps from edge to edge, each fed at both ends by "
                         f"{len(sources[net])} points")

        # IR drop of each rail against the limit
        data, check, drops = read_drop(args.report)
        if sorted(drops) != supplies:
            raise InputError(f"{args.report} gives the drop of {' '.join(sorted(drops))}, not of {' '.join(supplies)}")
        budget = SUPPLY_VOLTS * 1000 * limit / 100
        drop_rows = []
        for net in supplies:
            drop = drops[net]
            if float(drop["limit"]) != limit:
                raise InputError(f"{args.report} holds {net} to {drop['limit']} %, the configuration to {number(limit)} %")
            millivolts = float(drop["millivolts"])
            drop_rows.append([literal(net), drop["status"], drop["millivolts"], drop["percent"],
                              f"{number(budget, 1)} ({number(limit)} %)", f"{100 * millivolts / budget:.1f} %",
                              f"{literal(drop['where'])} at x {drop['x']} y {drop['y']}"])
            report(TOOL, f"{net}: {drop['millivolts']} mV of the {number(budget, 1)} mV limit")
        notes = [f"Sign-off's ir check: {check.get('status')}, in a run whose verdict was {data.get('verdict')}."]
        notes += [f"It notes: {note}." for note in check.get("notes", [])]
        values = sorted(set(macro_power.values()))
        if len(values) == 1:
            notes.append(f"The analysis counts {number(values[0])} mW for each SRAM, so the drop is an estimate.")
        elif values:
            notes.append("The analysis counts " + ", ".join(
                f"{number(value)} mW for {literal(name)}" for name, value in sorted(macro_power.items()))
                + ", so the drop is an estimate.")
        else:
            notes.append("The configuration gives no SRAM power, so the drop counts only what Liberty states.")

        tables = [
            list_table(f"Supply straps of the abstract, {args.run}", [
                "Net", "Straps from edge to edge", "Width (um)", "Pitch (um)", "Centres, first to last, y (um)",
                "Feed points", "Other met5 shapes"], strap_rows, widths=[8, 10, 8, 8, 16, 8, 42]),
            list_table(f"Static IR drop of the block with ideal supplies at the feed points, {args.run}", [
                "Rail", "Check", "Drop (mV)", f"Drop (% of {number(SUPPLY_VOLTS)} V)", "Limit (mV)",
                "Share of the limit", "Worst point"], drop_rows, widths=[8, 8, 10, 12, 14, 12, 36]),
            [" ".join(notes)],
        ]
        write(args.out, "scripts/integration/power.py", [args.lef, args.config, args.report], tables)
    except InputError as error:
        stop(TOOL, error)
    report(TOOL, f"wrote {args.out}")


if __name__ == "__main__":
    main()
