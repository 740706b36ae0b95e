#!/usr/bin/env python3
# Bench copy for Icarus
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def replace(pattern, replacement, count, flags=0):
    global text
    text, made = re.subn(pattern, replacement, text, flags=flags)
    if made != count:
        sys.exit(f"port_traces: {source} has {made} matches of {pattern!r}, expected {count}")


# Icarus 13 has no associative arrays, so the table and map shadows become
# fixed arrays with a written flag for each entry.
replace(r"logic \[31:0\]\s+table_shadow \[int\];",
        "logic [31:0]  table_shadow [0:255];\n  bit           table_written [0:255];", 1)
replace(r"logic \[31:0\]\s+map_shadow \[int\];",
        "logic [31:0]  map_shadow [0:1023];\n  bit           map_written [0:1023];", 1)
replace(r"table_shadow\.exists\((\w+)\)", r"table_written[\1]", 1)
replace(r"map_shadow\.exists\((\w+)\)", r"map_written[\1]", 1)
replace(r"^([ \t]*)(table_shadow\[(.*?)\] = data;)", r"\1\2\n\1table_written[\3] = 1'b1;", 1, re.M)
replace(r"^([ \t]*)(map_shadow\[(.*?)\] = \{24'h0, data\[7:0\]\};)", r"\1\2\n\1map_written[\3] = 1'b1;", 1, re.M)

# It cannot select a bit of a queue element either.
replace(r"tx_queue\[0\]\[E_BURST\]", "burst_entry(tx_queue[0])", 1)
replace(r"^([ \t]*)// sample driver and core monitor\n",
        r"\1function automatic bit burst_entry(logic [63:0] entry);\n"
        r"\1  return entry[E_BURST];\n"
        r"\1endfunction\n\n\g<0>", 1, re.M)

# It compares strings in a case statement by width, so the test names are
# matched with == instead.
replace(r"case \(test_name\)", "case (1'b1)", 1)
replace(r'^([ \t]*)("\w+"):', r"\1test_name == \2:", 9, re.M)

open(target, "w").write(text)
print(f"port_traces: {target} is an Icarus copy of {source}")
