#!/usr/bin/env python3
# Design description reader for the flow
import glob
import json
import os
import sys

path, field = sys.argv[1], sys.argv[2]
root = os.path.dirname(os.path.abspath(path))
design = json.load(open(path))

if field == "files":
    # expand patterns in order, each file once
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            sys.exit(f"{path}: {pattern} matches no file")
        for match in matches:
            relative = os.path.relpath(match, root)
            if relative not in files:
                files.append(relative)
    print(" ".join(files))
elif field == "flow_sdc":
    print(design["flow"]["sdc"][0])
else:
    sys.exit(f"{path}: unknown field {field}")
