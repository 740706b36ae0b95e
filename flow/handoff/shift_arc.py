"""Hawea-RSP timing model with one clock-to-output arc moved"""

import re
import sys

source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as stream:
    text = stream.read()

# find the pin's group
start = text.find(f'pin("{pin}") {{')
if start < 0:
    sys.exit(f"shift_arc: no pin {pin} in {source}")
depth = 0
for end in range(start, len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
group = text[start:end]
if "timing_type : rising_edge;" not in group:
    sys.exit(f"shift_arc: {pin} has no clock-to-output arc in {source}")


# add the shift to every delay of the arc
def move(match):
    numbers = [float(value) + shift for value in match.group(2).split(",")]
    return match.group(1) + ", ".join(f"{value:.5f}" for value in numbers) + match.group(3)


moved, count = re.subn(r'((?:cell_rise|cell_fall)\([^)]*\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\(")([^"]*)("\))',
                       move, group)
if count == 0:
    sys.exit(f"shift_arc: no delay table under {pin} in {source}")
with open(target, "w") as stream:
    stream.write(text[:start] + moved + text[end:])
print(f"shift_arc: {count} delay tables of {pin} moved by {shift:+.3f} ns into {target}")
