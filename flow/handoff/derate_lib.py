"""Hawea-RSP Liberty with the SDC's cell derates in its delay tables"""

import re
import sys

sdc_path, side, out_dir = sys.argv[1], sys.argv[2], sys.argv[3]
libraries = sys.argv[4:]

# read the cell derates of one side
with open(sdc_path) as stream:
    sdc = stream.read().splitlines()
overall = None
per_cell = {}
for line in sdc:
    if not line.startswith("set_timing_derate"):
        continue
    match = re.fullmatch(r"set_timing_derate -cell_delay(?: -net_delay)? -(early|late) ([0-9.]+)"
                         r"(?: \[get_lib_cells \{[^/}]+/([^}]+)\}\])?", line)
    if not match:
        sys.exit(f"derate_lib: unparsed derate in {sdc_path}: {line}")
    which, factor, cell = match.groups()
    if which != side:
        continue
    if cell:
        per_cell[cell] = float(factor)
    else:
        overall = float(factor)
if overall is None:
    sys.exit(f"derate_lib: no {side} cell derate in {sdc_path}")

TABLE = re.compile(r"(?<!\w)(cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.MULTILINE)


def scale(text, factor):
    def table(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group()) * factor:.10f}", match.group(2))
        return match.group(1) + numbers + match.group(3)
    return TABLE.subn(table, text)


# scale each cell's delay tables
for path in libraries:
    with open(path) as stream:
        text = stream.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    if not starts:
        sys.exit(f"derate_lib: no cell in {path}")
    pieces = [text[:starts[0][0]]]
    tables = 0
    for index, (start, cell) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        piece, count = scale(text[start:end], per_cell.get(cell, overall))
        pieces.append(piece)
        tables += count
    text = "".join(pieces)
    text, named = re.subn(r'^(\s*library\s*\(\s*"?)([^")\s]+)', rf"\g<1>\g<2>_{side}", text, count=1,
                          flags=re.MULTILINE)
    if not tables or not named:
        sys.exit(f"derate_lib: no delay table or no library name in {path}")
    name = path.rsplit("/", 1)[-1].replace(".lib", f"_{side}.lib")
    with open(f"{out_dir}/{name}", "w") as stream:
        stream.write(text)
    factors = sorted({per_cell.get(cell, overall) for _, cell in starts})
    print(f"derate_lib: {name}, {tables} delay tables of {len(starts)} cells scaled by "
          f"{', '.join(f'{factor:g}' for factor in factors)}")
