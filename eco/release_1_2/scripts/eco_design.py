#!/usr/bin/env python3
"""Design files of the patched copy, with every path taken from the copy."""
import json
import os
import sys

tree, out_dir, designs = sys.argv[1], sys.argv[2], sys.argv[3:]
prefix = os.path.relpath(tree)


# Point a list of files at the copy
def moved(files):
    return [os.path.join(prefix, name) for name in files]


os.makedirs(out_dir, exist_ok=True)
for name in designs:
    with open(os.path.join(tree, name)) as handle:
        design = json.load(handle)
    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    for key in ("model",):
        if design.get(key):
            design[key] = os.path.join(prefix, design[key])
    target = os.path.join(out_dir, os.path.basename(name))
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: {target}, {len(design['files'])} RTL entries from {prefix}")
