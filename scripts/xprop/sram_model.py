#!/usr/bin/env python3
# SRAM model copy for Icarus
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# find the memory declaration and the first statement that uses mem
declaration = [i for i, line in enumerate(lines) if re.match(r"\s*reg\s.*\bmem\s*\[", line)]
uses = [i for i, line in enumerate(lines) if re.search(r"\bmem\[", line)]
if len(declaration) != 1 or not uses:
    sys.exit(f"{source}: expected one declaration of mem and a use of it")

# move the declaration above the always block that holds the first use
if declaration[0] > uses[0]:
    line = lines.pop(declaration[0])
    block = max(i for i in range(uses[0]) if re.match(r"\s*always\b", lines[i]))
    lines.insert(block, line)
    print(f"xprop: {target} declares mem at line {block + 1}, moved from line {declaration[0] + 1}")
else:
    print(f"xprop: {target} is an unchanged copy, mem is declared ahead of its use")
open(target, "w").write("\n".join(lines))
