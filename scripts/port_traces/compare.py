#!/usr/bin/env python3
# Port trace comparison
import argparse
import re
import sys

RECORD_BIT = 34
END_BIT = 43

parser = argparse.ArgumentParser()
parser.add_argument("stream", help="stream case file of the run")
parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "TRACE", "LOG"), required=True)
args = parser.parse_args()
if len(args.run) != 2:
    sys.exit("port_traces: FAIL give exactly two runs")

problems = []


def problem(text):
    problems.append(text)
    print(f"port_traces: {text}")


# count the gates with a record in the case file
def expected_gates(path):
    gates = 0
    for line in open(path):
        line = line.split("//")[0].strip()
        if not line:
            continue
        entry = int(line, 16)
        if entry >> END_BIT & 1:
            return gates
        gates += entry >> RECORD_BIT & 1
    return None


# require the bench's own verdict and every gate of the workload
def check_log(name, path, gates):
    try:
        text = open(path, errors="replace").read()
    except OSError:
        problem(f"{name}: no bench log {path}")
        return
    summary = re.search(r"^run (\w+): (\d+) gates completed, (\d+) records checked, .* (\d+) errors$", text, re.M)
    if not summary:
        problem(f"{name}: the bench printed no summary, see {path}")
        return
    print(f"port_traces: {name}: {summary.group(0)}")
    completed, checked, errors = int(summary.group(2)), int(summary.group(3)), int(summary.group(4))
    if completed != gates or checked != gates:
        problem(f"{name}: {completed} gates completed and {checked} records checked, the workload has {gates}")
    if errors != 0 or not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        problem(f"{name}: the bench did not pass, see {path}")


# read a trace into its port list and one row of values per cycle
def read_trace(name, path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        problem(f"{name}: no trace {path}")
        return None, []
    header = [line for line in lines if line.startswith("ports ")]
    if len(header) != 1:
        problem(f"{name}: {path} has no port list")
        return None, []
    ports = [(field.split(":")[0], int(field.split(":")[1])) for field in header[0].split()[2:]]
    rows = []
    for number, line in enumerate(lines, 1):
        if line.startswith(("#", "ports ", "end ")):
            continue
        fields = line.split()
        if len(fields) != len(ports) + 1:
            problem(f"{name}: {path} line {number} has {len(fields)} fields, not {len(ports) + 1}")
            return ports, rows
        for (port, width), value in zip(ports, fields[1:]):
            if len(value) != width or not re.fullmatch(r"[01xz]+", value):
                problem(f"{name}: {path} line {number} holds {value} for {port}[{width - 1}:0]")
                return ports, rows
        rows.append((int(fields[0]), fields[1:]))
    ending = re.search(r"^end (\d+) samples, (\d+) core cycles", lines[-1] if lines else "")
    if not ending:
        problem(f"{name}: {path} stops without its end line, so the run did not finish")
    elif int(ending.group(1)) != len(rows) or len(rows) + 1 < int(ending.group(2)):
        problem(f"{name}: {path} holds {len(rows)} samples of {ending.group(2)} core cycles")
    if not rows:
        problem(f"{name}: {path} is empty")
    for previous, current in zip(rows, rows[1:]):
        if current[0] != previous[0] + 1:
            problem(f"{name}: {path} jumps from cycle {previous[0]} to {current[0]}")
            break
    return ports, rows


# check both runs
gates = expected_gates(args.stream)
if not gates:
    problem(f"{args.stream} holds no gate")
traces = []
for name, trace, log in args.run:
    check_log(name, log, gates)
    traces.append(read_trace(name, trace))
(first_name, _, _), (second_name, _, _) = args.run
(first_ports, first_rows), (second_ports, second_rows) = traces

# compare every port in every cycle
if first_ports is not None and second_ports is not None:
    if first_ports != second_ports:
        problem("the traces list different ports")
    else:
        cycles = min(len(first_rows), len(second_rows))
        bits = sum(width for _, width in first_ports)
        differing = 0
        for (cycle, first_values), (second_cycle, second_values) in zip(first_rows, second_rows):
            if cycle != second_cycle:
                problem(f"the traces sample cycle {cycle} against cycle {second_cycle}")
                break
            if first_values == second_values:
                continue
            differing += 1
            if differing > 1:
                continue
            for (port, width), first_value, second_value in zip(first_ports, first_values, second_values):
                if first_value != second_value:
                    positions = [str(width - 1 - index) for index in range(width)
                                 if first_value[index] != second_value[index]]
                    problem(f"first difference in cycle {cycle}, port {port}, bits {','.join(positions[:8])}"
                            f"{' and more' if len(positions) > 8 else ''}")
                    print(f"  {first_name:8} {port} = {width}'b{first_value}")
                    print(f"  {second_name:8} {port} = {width}'b{second_value}")
        print(f"port_traces: compared {cycles} cycles of {len(first_ports)} ports ({bits} bits each cycle),"
              f" {differing} of them with a difference")
        if len(first_rows) != len(second_rows):
            problem(f"{first_name} has {len(first_rows)} cycles and {second_name} {len(second_rows)}")

if problems:
    print(f"port_traces: FAIL, {len(problems)} problems")
    sys.exit(1)
print(f"port_traces: PASS, every port of {first_name} and {second_name} matches in every cycle")
