#!/usr/bin/env python3
"""Write the design description of the patched copy.

eco_design.py DESIGN_JSON COPY_DIR > COPY_DESIGN_JSON

The sources and testbench files that the copy holds (rtl/ and tb/) are named
in the copy; every other entry stays as in release 1.0's description.
"""
import json
import os
import sys


def moved(path, copy_dir):
    head = path.split("/", 1)[0]
    if head in ("rtl", "tb"):
        moved_path = os.path.join(copy_dir, path)
        if "*" not in path and not os.path.exists(moved_path):
            sys.exit(f"eco_design: {moved_path} is missing from the copy")
        return moved_path
    return path


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    design_json, copy_dir = sys.argv[1:]
    design = json.load(open(design_json))
    design["files"] = [moved(f, copy_dir) for f in design["files"]]
    design["inc"] = [moved(f, copy_dir) for f in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(f, copy_dir) for f in bench["files"]]
    bench["inc"] = [moved(f, copy_dir) for f in bench["inc"]]
    if design.get("model"):
        design["model"] = moved(design["model"], copy_dir)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
