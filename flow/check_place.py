#!/usr/bin/env python3
# Hawea-RSP placement gate
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Check a placed database and the flow's logs.")
parser.add_argument("--variant", default="base")
parser.add_argument("--stage", required=True, help="database stem, such as 3_3_place_gp")
parser.add_argument("--legal", action="store_true", help="cells are legalized at this stage")
parser.add_argument("--mutation", default="", help="Tcl file that damages the database first (tests)")
parser.add_argument("--extra-sdc", default="", help="constraints read after the flow's (tests)")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
work = os.path.join(root, "build", "flow")
logs = os.path.join(work, "logs", "sky130hd", "hawea_rsp", args.variant)
reports = os.path.join(work, "reports", "sky130hd", "hawea_rsp", args.variant)
faults = []


def section(text, name):
    match = re.search(rf"^== {name}\n(.*?)^== end {name}$", text, re.S | re.M)
    if match is None:
        faults.append(f"report has no '{name}' section")
        return None
    return match.group(1)


def read_log(stem):
    path = os.path.join(logs, stem + ".log")
    if not os.path.exists(path):
        faults.append(f"flow log {path} is missing")
        return ""
    return open(path).read()


# run the checks on the database
print(f"check_place: checking {args.stage} ({args.variant})", flush=True)
suffix = "_mutated" if args.mutation or args.extra_sdc else ""
report_path = os.path.join(reports, f"check_{args.stage}{suffix}.log")
orfs = [
    "make", "--no-print-directory", "-f", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "Makefile"),
    f"DESIGN_CONFIG={root}/flow/config.mk", f"WORK_HOME={work}", f"FLOW_VARIANT={args.variant}",
    "run", f"RUN_SCRIPT={root}/flow/check_place.tcl", f"RUN_LOG_NAME_STEM=check_{args.stage}{suffix}",
]
env = dict(os.environ, CHECK_STAGE=args.stage, CHECK_LEGAL="1" if args.legal else "0",
           CHECK_MUTATION=os.path.abspath(args.mutation) if args.mutation else "",
           CHECK_EXTRA_SDC=os.path.abspath(args.extra_sdc) if args.extra_sdc else "")
run = subprocess.run(orfs, env=env, cwd=root, capture_output=True, text=True)
os.makedirs(reports, exist_ok=True)
with open(report_path, "w") as report:
    report.write(run.stdout + run.stderr)
text = run.stdout + run.stderr
if run.returncode != 0:
    faults.append(f"check session failed with exit code {run.returncode}, see {report_path}")

# constraints that match nothing or cannot apply
sdc = section(text, "sdc")
if sdc is not None:
    for line in sdc.splitlines():
        if re.search(r"\[(WARNING|ERROR) STA-\d+\]", line) or line.startswith("empty query"):
            faults.append(f"constraint: {line.strip()}")
    print("check_place: constraints read", flush=True)

# unconstrained endpoints
endpoints = section(text, "endpoints")
if endpoints is not None:
    match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", endpoints)
    count = int(match.group(1)) if match else 0
    if count:
        listed = [line.strip() for line in endpoints.splitlines() if line.startswith("  ")]
        faults.append(f"{count} unconstrained endpoints, such as {', '.join(listed[:5])}")
    print(f"check_place: {count} unconstrained endpoints", flush=True)

# macros
macros = section(text, "macros")
if macros is not None:
    faults += [line for line in macros.splitlines() if line.startswith("macro fault")]
    match = re.search(r"macros checked: (\d+)", macros)
    if match is None or int(match.group(1)) != 10:
        faults.append("the macro check did not see ten macros")
    print(f"check_place: macros checked", flush=True)

# supplies
supply = section(text, "supply")
if supply is not None:
    faults += [line for line in supply.splitlines() if line.startswith("supply fault")]
    for net in ("VDD", "VSS"):
        if f"grid {net}: whole" not in supply:
            faults.append(f"grid {net} was not confirmed whole")
    print("check_place: supplies checked", flush=True)

# legality
if args.legal:
    legality = section(text, "legality")
    if legality is not None:
        faults += [line for line in legality.splitlines() if line.startswith("placement fault")]
        if "placement: legal" not in legality:
            faults.append("placement was not confirmed legal")
        print("check_place: legality checked", flush=True)

# timing figures for the record
timing = section(text, "timing")
if timing is not None:
    for line in timing.splitlines():
        if re.match(r"(worst slack|tns)", line):
            print(f"check_place: {line.strip()}")

# the flow's own logs: errors, and constraints that the flow dropped
for stem in ("1_synth", "2_1_floorplan", "3_3_place_gp") + (("3_5_place_dp",) if args.legal else ()):
    log = read_log(stem)
    for line in log.splitlines():
        if line.startswith("[ERROR"):
            faults.append(f"{stem}: {line.strip()}")
synth = read_log("1_synth")
match = re.search(r"^read_sdc .*?\n(.*?)^(?:source|write_db)", synth, re.S | re.M)
if match is None:
    faults.append("1_synth log shows no read_sdc")
else:
    for line in match.group(1).splitlines():
        if re.search(r"\[(WARNING|ERROR) STA-\d+\]", line):
            faults.append(f"1_synth constraint: {line.strip()}")

for fault in faults:
    print(f"check_place: FAIL {fault}")
if faults:
    print(f"check_place: {args.stage} failed with {len(faults)} faults")
    sys.exit(1)
print(f"check_place: {args.stage} passed")
