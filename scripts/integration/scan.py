#!/usr/bin/env python3
# Scan chain table

import argparse
import re

from tables import InputError, list_table, literal, read_text, report, stop, write

TOOL = "scan"
CHAINS = 8
LINE = re.compile(r"^chain (\d+): (\d+) flops \((\d+) clk_cfg, (\d+) lockup latch(?:es)?\), ends at (\S+)$")


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            raise InputError(f"{path} line {number}: unparsed line {line!r}")
        chain = int(match.group(1))
        if chain in chains:
            raise InputError(f"{path} line {number}: chain {chain} is given twice")
        chains[chain] = [int(value) for value in match.groups()[1:4]] + [match.group(5).replace("\\", "")]
    if sorted(chains) != list(range(CHAINS)):
        raise InputError(f"{path} lists chains {' '.join(map(str, sorted(chains)))}, not 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chain table")
    parser.add_argument("chains", help="scan_chains.txt of the flow's reports")
    parser.add_argument("--run", required=True, help="run that built the layout, for the caption")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        lengths = [chains[chain][0] for chain in range(CHAINS)]
        report(TOOL, f"read {CHAINS} chains of {min(lengths)} to {max(lengths)} flops from {args.chains}")
        rows = [[chain, f"{literal(f'scan_in[{chain}]')} to {literal(f'scan_out[{chain}]')}", flops, cfg, latches,
                 literal(last)] for chain, (flops, cfg, latches, last) in sorted(chains.items())]
        table = list_table(f"Scan chains, {args.run}", [
            "Chain", "Ports", "Flops", "``clk_cfg`` flops", "Lockup latches", "Last flop"],
            rows, widths=[7, 27, 8, 10, 10, 38])
        write(args.out, "scripts/integration/scan.py", [args.chains], [table])
    except InputError as error:
        stop(TOOL, error)
    report(TOOL, f"wrote {args.out}")


if __name__ == "__main__":
    main()
