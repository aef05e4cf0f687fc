#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cells.py : cells an ECO adds, removes, resizes and moves
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FILL = re.compile(r"^sg13g2_(fill|decap)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);?\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    print(f"FAIL eco_cells: {message}")
    sys.exit(1)


def components(path):
    """Name -> (master, place) of every component of a DEF."""
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        inside = False
        statement = ""
        declared = None
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(" ".join(statement.split()))
            statement = ""
            if not match:
                fail(f"{path}: unread component line")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            found[name] = (master, place.groups()[1:] if place else None)
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(found) != declared:
        fail(f"{path}: {len(found)} components read of {declared} declared")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--max-logic-added", type=int, required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    kept = [name for name in final if name in start]
    resized = [name for name in kept if final[name][0] != start[name][0] and not FILL.match(start[name][0])]
    moved = [name for name in kept if final[name][1] != start[name][1]]

    logic_added = [name for name in added if not FILL.match(final[name][0])]
    logic_removed = [name for name in removed if not FILL.match(start[name][0])]
    fill_added = len(added) - len(logic_added)
    fill_removed = len(removed) - len(logic_removed)

    print(f"cells added        {len(logic_added):6d} logic, {fill_added} fill")
    print(f"cells removed      {len(logic_removed):6d} logic, {fill_removed} fill")
    print(f"cells resized      {len(resized):6d} logic")
    print(f"cells moved        {len(moved):6d}")
    print("logic added by cell")
    for master, count in sorted(Counter(final[name][0] for name in logic_added).items()):
        print(f"  {master:28s} {count}")
    if logic_removed:
        print("logic removed: " + ", ".join(sorted(logic_removed)))

    failed = False
    if len(logic_added) > args.max_logic_added:
        print(f"FAIL eco_cells: {len(logic_added)} logic cells added, over {args.max_logic_added}")
        failed = True
    if moved:
        print(f"FAIL eco_cells: {len(moved)} cells moved, such as {sorted(moved)[0]}")
        failed = True
    if failed:
        sys.exit(1)
    print(f"PASS eco_cells: {len(logic_added)} logic cells added of at most {args.max_logic_added}, none moved")


if __name__ == "__main__":
    main()
