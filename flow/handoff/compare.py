"""Hawea-RSP port timing, block against hand-off top"""

import re
import sys

# Tolerance on each judged slack, in ns. The model keeps the cell derates in
# its libraries, but write_timing_model drops the 5% net derate, which is up
# to 0.07 ns on the port paths at ss, and its load tables interpolate. 0.1 ns
# is 0.75% of the clk_core period, and a fifth of the self-test's 0.5 ns.
TOLERANCE = 0.1

# Not judged: the slack at a clock port is that of every path the clock
# launches, most of them inside the block. The resets are bounded by
# set_max_delay -ignore_clock_latency, which the model's recovery arcs,
# counted from the clock pin, cannot express. The model has one
# clock-to-output table per arc, the maximum, so output hold is only shown.
CLOCKS = {"clk_core", "clk_cfg"}
RESETS = {"rst_core_n", "rst_cfg_n"}

LINE = re.compile(r"^port (\S+) (input|output) setup (-?\d+\.\d+|none) hold (-?\d+\.\d+|none)$")


def read(path):
    ports = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"handoff check: FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"handoff check: FAIL unparsed line {number} of {path}: {line!r}")
        name, direction, setup, hold = match.groups()
        ports[name] = (direction, setup, hold)
    if not ports:
        sys.exit(f"handoff check: FAIL {path} lists no port")
    return ports


def group(name):
    return name.split("[")[0]


def main():
    label, block_path, top_path = sys.argv[1:4]
    block = read(block_path)
    top = read(top_path)
    failures = []
    if set(block) != set(top):
        missing = sorted(set(block) ^ set(top))
        failures.append(f"ports differ: {' '.join(missing[:8])}")

    # compare each port's slack
    worst = {}
    for name in sorted(set(block) & set(top)):
        if group(name) in CLOCKS:
            continue
        direction, *reference = block[name]
        if top[name][0] != direction:
            failures.append(f"{name} is {direction} in the block and {top[name][0]} at the top")
            continue
        for index, check in enumerate(("setup", "hold")):
            ours, theirs = reference[index], top[name][index + 1]
            if ours == "none" and theirs == "none":
                continue
            if ours == "none" or theirs == "none":
                where = "top" if ours == "none" else "block"
                failures.append(f"{name} {check} is timed in the {where} only")
                continue
            difference = float(theirs) - float(ours)
            judged = group(name) not in RESETS and (direction, check) != ("output", "hold")
            key = (group(name), direction, check, judged)
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (name, difference)
            if judged and abs(difference) > TOLERANCE:
                failures.append(f"{name} {check} slack {theirs} at the top against {ours} in the block "
                                f"({difference:+.4f} ns)")

    # print each group's worst difference
    print(f"handoff check: {label}, top slack less block slack, worst port of each group")
    for (name, direction, check, judged), (port, difference) in sorted(worst.items()):
        note = "" if judged else "  (not judged)"
        print(f"  {name:<12} {direction:<6} {check:<5} {difference:+.4f} ns  {port}{note}")
    judged = [value for key, value in worst.items() if key[3]]
    if judged:
        port, difference = max(judged, key=lambda item: abs(item[1]))
        print(f"handoff check: {label} worst judged difference {difference:+.4f} ns at {port}, "
              f"tolerance {TOLERANCE:.3f} ns")
    for failure in failures[:40]:
        print(f"handoff check: FAIL {label} {failure}")
    if len(failures) > 40:
        print(f"handoff check: FAIL {label} and {len(failures) - 40} more")
    if failures or not judged:
        sys.exit(1)
    print(f"handoff check: {label} passed")


main()
