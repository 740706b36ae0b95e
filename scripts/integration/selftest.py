#!/usr/bin/env python3
# Integration table self-tests

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def say(text):
    print(f"integration selftest: {text}", flush=True)


def run(generator, arguments, out):
    command = [sys.executable, os.path.join(HERE, generator)] + arguments + ["--run", "self-test", "--out", out]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def read(path):
    with open(path) as stream:
        return stream.read()


def save(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


# change one thing in a copy, and refuse a damage that changes nothing
def damaged(text, pattern, replacement, label, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1 or changed == text:
        raise SystemExit(f"integration selftest: FAIL the {label} damage found nothing to change")
    return changed


class Cases:
    def __init__(self, args):
        self.args = args
        self.failures = 0
        self.count = 0

    # the undamaged input must pass, and the damaged one must fail for its reason
    def expect(self, name, generator, good, bad, reason, what):
        work = os.path.join(self.args.work, name)
        os.makedirs(work, exist_ok=True)
        self.count += 1
        if good is not None:
            status, output = run(generator, good, os.path.join(work, "good.rst"))
            if status != 0:
                print(output, end="")
                say(f"FAIL {name}: the undamaged input was refused")
                self.failures += 1
                return
        say(f"{name}: {what}, which must fail")
        out = os.path.join(work, "bad.rst")
        if os.path.exists(out):
            os.remove(out)
        status, output = run(generator, bad, out)
        print(output, end="")
        if status == 0:
            say(f"FAIL {name}: the generator passed the damaged input")
            self.failures += 1
        elif not re.search(reason, output):
            say(f"FAIL {name}: the generator stopped without naming {reason!r}")
            self.failures += 1
        elif os.path.exists(out):
            say(f"FAIL {name}: the generator wrote {out} although it failed")
            self.failures += 1
        else:
            say(f"{name}: passed, refused for the planted reason")

    def pins(self):
        lef = self.args.lef
        text = read(lef)
        block = re.compile(r"(  PIN in_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", re.S)
        match = block.search(text)
        if not match:
            raise SystemExit("integration selftest: FAIL no in_valid pin in the abstract")
        moved = text[:match.start(3)] + f"{float(match.group(3)) - 5:g} {match.group(4)} " \
            f"{float(match.group(5)) - 5:g}" + text[match.end(5):]
        path = os.path.join(self.args.work, "pins_off_edge", "hawea_rsp.lef")
        save(path, moved)
        self.expect("pins_off_edge", "pins.py", [lef], [path], r"FAIL pin in_valid: shape met2 .* touches no die edge",
                    "in_valid is moved 5 um south, off the north edge")

        lines = text.splitlines(keepends=True)
        path = os.path.join(self.args.work, "pins_cut", "hawea_rsp.lef")
        save(path, "".join(lines[:len(lines) // 2]))
        self.expect("pins_cut", "pins.py", None, [path], r"FAIL .* ends inside pin",
                    "the abstract is cut off halfway")

        valid = re.search(r"(  PIN in_valid\n.*?RECT\s+)([^;]+;)", text, re.S)
        ready = re.search(r"(  PIN in_ready\n.*?RECT\s+)([^;]+;)", text, re.S)
        first, second = sorted([(valid.start(2), valid.end(2), ready.group(2)), (ready.start(2), ready.end(2), valid.group(2))])
        swapped = text[:first[0]] + first[2] + text[first[1]:second[0]] + second[2] + text[second[1]:]
        path = os.path.join(self.args.work, "pins_order", "hawea_rsp.lef")
        save(path, swapped)
        self.expect("pins_order", "pins.py", None, [path], r"FAIL the north edge carries the groups in_ready in_valid",
                    "in_valid and in_ready trade places")

    def power(self):
        base = [self.args.lef, "--config", self.args.config, "--report", self.args.report]
        config = read(self.args.config)
        path = os.path.join(self.args.work, "power_feed", "hawea_rsp.toml")
        save(path, damaged(config, r'(sources\.VDD = \[\s*\["met5", [0-9.]+, )([0-9.]+)',
                           lambda match: match.group(1) + f"{float(match.group(2)) + 5:g}", "feed point"))
        self.expect("power_feed", "power.py", base, [self.args.lef, "--config", path, "--report", self.args.report],
                    r"FAIL feed point of VDD at x \S+ y \S+ lies on no met5 shape of VDD",
                    "the first VDD feed point is moved 5 um off its strap")

        data = json.loads(read(self.args.report))
        data.get("checks", {}).pop("ir", None)
        path = os.path.join(self.args.work, "power_report", "report.json")
        save(path, json.dumps(data))
        self.expect("power_report", "power.py", None, [self.args.lef, "--config", self.args.config, "--report", path],
                    r"FAIL .* has no items of the ir check", "the sign-off report lacks its ir check")

    def clocks(self):
        base = [self.args.clock_log, "--handoff", self.args.handoff]
        log = read(self.args.clock_log)
        path = os.path.join(self.args.work, "clocks_row", "clocks.log")
        save(path, damaged(log, r"^typical\s+clk_cfg .*\n", "", "clock row", re.M))
        self.expect("clocks_row", "clocks.py", base, [path, "--handoff", self.args.handoff],
                    r"FAIL .* gives no row for clk_cfg at the typical corner",
                    "the typical clk_cfg row is left out of the clock report")

        path = os.path.join(self.args.work, "clocks_verdict", "clocks.log")
        save(path, damaged(log, r"^clock_report: (passed|failed)\n", "", "verdict", re.M))
        self.expect("clocks_verdict", "clocks.py", None, [path, "--handoff", self.args.handoff],
                    r"FAIL .* has no verdict line", "the clock report stops before its verdict")

    def scan(self):
        text = read(self.args.chains)
        path = os.path.join(self.args.work, "scan_cut", "scan_chains.txt")
        save(path, damaged(text, r"^(chain 3: \d+ flops).*$", r"\1", "chain line", re.M))
        self.expect("scan_cut", "scan.py", [self.args.chains], [path], r"FAIL .* line 4: unparsed line",
                    "the line of chain 3 is cut short")

    def models(self):
        work = os.path.join(self.args.work, "models_line", "check")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        for name in os.listdir(self.args.check):
            if re.fullmatch(r"(block|top)_(ss|tt|ff)\.txt", name):
                shutil.copy(os.path.join(self.args.check, name), work)
        path = os.path.join(work, "top_tt.txt")
        save(path, damaged(read(path), r"^(port out_valid output setup \S+) hold .*$", r"\1", "port line", re.M))
        self.expect("models_line", "models.py", [self.args.check], [work], r"FAIL .*top_tt\.txt line \d+: unparsed line",
                    "the out_valid line of the tt top report loses its hold slack")


def main():
    parser = argparse.ArgumentParser(description="integration table self-tests")
    parser.add_argument("generators", nargs="+", choices=["pins", "power", "clocks", "scan", "models"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--config")
    parser.add_argument("--report")
    parser.add_argument("--clock-log")
    parser.add_argument("--handoff")
    parser.add_argument("--chains")
    parser.add_argument("--check")
    args = parser.parse_args()

    needs = {"pins": ["lef"], "power": ["lef", "config", "report"], "clocks": ["clock_log", "handoff"],
             "scan": ["chains"], "models": ["check"]}
    for generator in args.generators:
        for option in needs[generator]:
            value = getattr(args, option)
            if not value or not os.path.exists(value):
                raise SystemExit(f"integration selftest: FAIL {generator} needs --{option.replace('_', '-')}, "
                                 f"and {value!r} does not exist")
    os.makedirs(args.work, exist_ok=True)
    cases = Cases(args)
    for generator in args.generators:
        getattr(cases, generator)()
    if cases.failures:
        say(f"FAIL {cases.failures} of {cases.count} cases")
        sys.exit(1)
    say(f"passed, all {cases.count} damaged inputs refused")


if __name__ == "__main__":
    main()
