#!/usr/bin/env python3
# Clock insertion delay and mean arrivals

import argparse
import os
import re

from tables import InputError, list_table, literal, read_text, report, stop, write

TOOL = "clocks"
CORNERS = [("slow", "ss", "ss_100C_1v60"), ("typical", "tt", "tt_025C_1v80"), ("fast", "ff", "ff_n40C_1v95")]
CLOCKS = ["clk_core", "clk_cfg"]
VALUE = r"(-?\d+\.\d+)"
ROW = re.compile(rf"^(slow|fast|typical)\s+(\S+)\s+(\d+)\s+{VALUE}\s+{VALUE}\s+{VALUE}\s+{VALUE}\s+{VALUE}\s+{VALUE}$")
HEADER = re.compile(r"^corner\s+clock\s+sinks\s+min\s+mean\s+max\s+skew\s+spread\s+slew$")
FAILURE = re.compile(r"^FAIL (slow|fast|typical) (\S+): (.+)$")
ACCEPTED = [
    re.compile(r"^(\S+ )*\S*scripts/clock_report/run\.sh .+$"),
    re.compile(r"^clock_report: starting the (slow|fast|typical) corner$"),
    re.compile(r"^  \S+ worst slew at \S+, widest port register \S*$"),
    re.compile(r"^  \S+/clk[0-9]\s+-?\d+\.\d+  (no read registers|[-+]\d+\.\d+ from \d+ read registers)$"),
    re.compile(r"^--$"),
    re.compile(r"^make(\[\d+\])?: \*\*\* .+$"),
]
MEAN = re.compile(r"^# Port budgets count from the mean clock arrival at (ss|tt|ff): "
                  r"clk_core (\d+\.\d+) ns, clk_cfg (\d+\.\d+) ns\.$")


# read the clock report's table, its failures and its verdict
def read_log(path):
    rows = {}
    failures = []
    verdict = None
    for number_, line in enumerate(read_text(path).splitlines(), 1):
        line = line.rstrip()
        if not line or HEADER.match(line) or any(pattern.match(line) for pattern in ACCEPTED):
            continue
        match = ROW.match(line)
        if match:
            corner, clock = match.group(1), match.group(2)
            if (corner, clock) in rows:
                raise InputError(f"{path} line {number_}: {clock} at {corner} is given twice")
            values = [float(value) for value in match.groups()[3:]]
            rows[(corner, clock)] = {"sinks": int(match.group(3)), "min": values[0], "mean": values[1],
                                     "max": values[2], "skew": values[3], "spread": values[4], "slew": values[5]}
            continue
        match = FAILURE.match(line)
        if match:
            failures.append(match.groups())
            continue
        if line in ("clock_report: passed", "clock_report: failed"):
            verdict = line.split()[-1]
            continue
        raise InputError(f"{path} line {number_}: unparsed line {line!r}")
    if verdict is None:
        raise InputError(f"{path} has no verdict line, so the report did not finish")
    for corner, _, _ in CORNERS:
        for clock in CLOCKS:
            if (corner, clock) not in rows:
                raise InputError(f"{path} gives no row for {clock} at the {corner} corner")
    if verdict == "failed" and not failures:
        raise InputError(f"{path} failed without a FAIL line")
    return rows, failures, verdict


# read the mean arrivals from the header of each hand-off constraint file
def read_means(handoff):
    means = {}
    sources = []
    for _, short, _ in CORNERS:
        found = {}
        for mode in ("func", "shift"):
            path = os.path.join(handoff, f"hawea_rsp_{mode}_{short}.sdc")
            matches = [MEAN.match(line) for line in read_text(path).splitlines()[:5]]
            matches = [match for match in matches if match]
            if len(matches) != 1 or matches[0].group(1) != short:
                raise InputError(f"{path} has no header line with the mean clock arrivals at {short}")
            found[mode] = (matches[0].group(2), matches[0].group(3))
            sources.append(path)
        if found["func"] != found["shift"]:
            raise InputError(f"the func and shift constraints at {short} give different mean arrivals")
        means[short] = found["func"]
    return means, sources


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and mean arrivals")
    parser.add_argument("log", help="output of make clock-report")
    parser.add_argument("--handoff", required=True, help="hand-off folder with the constraint files")
    parser.add_argument("--run", required=True, help="run that built the layout, for the captions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows, failures, verdict = read_log(args.log)
        report(TOOL, f"read {len(rows)} clock rows from {args.log}, verdict {verdict}")
        means, sources = read_means(args.handoff)
        report(TOOL, f"read the mean arrivals of {len(means)} corners from {len(sources)} constraint files")

        # insertion delay and skew from the clock report
        tree_rows = []
        for corner, _, name in CORNERS:
            for clock in CLOCKS:
                row = rows[(corner, clock)]
                tree_rows.append([name, literal(clock), row["sinks"],
                                  f"{row['min']:.3f} / {row['mean']:.3f} / {row['max']:.3f}",
                                  f"{row['skew']:.3f}", f"{row['spread']:.3f}", f"{row['slew']:.3f}"])
        tree = list_table(f"Clock trees from the clock report, {args.run}", [
            "Corner", "Clock", "Sinks", "Insertion delay, min / mean / max (ns)", "Skew (ns)",
            "Widest port register from the mean (ns)", "Worst clock-pin slew (ns)"],
            tree_rows, widths=[16, 12, 8, 24, 10, 16, 14])

        # mean arrivals of the hand-off constraints
        mean_rows = [[name] + [f"{float(value):.4f}" for value in means[short]] for _, short, name in CORNERS]
        mean = list_table(f"Mean clock arrivals of the hand-off constraints, {args.run}",
                          ["Corner", "``clk_core`` (ns)", "``clk_cfg`` (ns)"], mean_rows, widths=[30, 35, 35])

        # verdict of the report
        if failures:
            items = "; ".join(literal(f"{corner} {clock}: {text}") for corner, clock, text in failures)
            count = "one item" if len(failures) == 1 else f"{len(failures)} items"
            verdict_text = [f"The clock report {verdict} on {count}: {items}."]
        else:
            verdict_text = [f"The clock report {verdict}."]
        write(args.out, "scripts/integration/clocks.py", [args.log] + sources, [tree, mean, verdict_text])
    except InputError as error:
        stop(TOOL, error)
    report(TOOL, f"wrote {args.out}")


if __name__ == "__main__":
    main()
