#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# strap_currents.py : current that each TopMetal1 strap delivers
# ------------------------------------------------------------------------------
"""Sums, for each supply net, the currents of the IR analysis that pass
between Metal5 and TopMetal1, that is through TopVia1, by strap. The IR
analysis holds the straps at the ideal supply, so each sum is the current
that the chip must bring into that strap. Prints the total, the largest
strap and that strap's current per um of width with the strap fed at one
end, against the technology LEF's limit."""

import argparse
import collections
import csv
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--width", type=float, default=4.0, help="strap width in um")
    parser.add_argument("--limit", type=float, default=15.0, help="TopMetal1 DC limit in mA per um")
    arguments = parser.parse_args()
    for net in ("VDD", "VSS"):
        path = pathlib.Path(arguments.run) / "ir" / f"{net}.current.csv"
        if not path.exists():
            sys.exit(f"strap_currents: {path} is missing")
        straps = collections.defaultdict(float)
        with open(path) as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if len(row) != 7:
                    sys.exit(f"strap_currents: cannot read {row} in {path}")
                layers = {row[0], row[3]}
                if layers == {"Metal5", "TopMetal1"}:
                    straps[round(float(row[1]), 2)] += abs(float(row[6]))
        if not straps:
            sys.exit(f"strap_currents: no TopVia1 currents in {path}")
        total = sum(straps.values())
        where, worst = max(straps.items(), key=lambda item: item[1])
        density = worst * 1e3 / arguments.width
        print(f"{net}: {len(straps)} straps, {total * 1e3:.2f} mA in all, largest {worst * 1e3:.3f} mA "
              f"at x = {where:.2f} um, {density:.3f} mA/um fed at one end, "
              f"{100 * density / arguments.limit:.2f}% of {arguments.limit} mA/um")


if __name__ == "__main__":
    main()
