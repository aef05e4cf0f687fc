#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slack_table.py : setup slack histogram by path group
# ------------------------------------------------------------------------------
"""Prints the endpoints of each path group by setup slack band, with the
worst slack, for one or more endpoint lists of slack_histogram.tcl."""

import argparse
import collections
import sys

BANDS = [(-99.0, 0.0), (0.0, 0.25), (0.25, 0.5), (0.5, 0.918), (0.918, 2.0), (2.0, 999.0)]


def read(path):
    groups = collections.defaultdict(list)
    header = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            groups[fields[0]].append(float(fields[2]))
    if not groups:
        sys.exit(f"{path}: no endpoints")
    return header, groups


def band_name(low, high):
    if low < -10:
        return "< 0"
    if high > 100:
        return f">= {low:g}"
    return f"{low:g} to {high:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="LABEL=FILE")
    arguments = parser.parse_args()
    for item in arguments.lists:
        label, _, path = item.partition("=")
        header, groups = read(path)
        print(f"{label}: {header}")
        columns = [band_name(*band) for band in BANDS]
        print(f"  {'group':<20} {'worst':>8} " + " ".join(f"{name:>11}" for name in columns) + f" {'all':>7}")
        for group in sorted(groups):
            slacks = groups[group]
            counts = [sum(1 for slack in slacks if low <= slack < high) for low, high in BANDS]
            print(f"  {group:<20} {min(slacks):8.3f} " + " ".join(f"{count:>11}" for count in counts)
                  + f" {len(slacks):>7}")
        print()


if __name__ == "__main__":
    main()
