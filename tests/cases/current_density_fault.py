#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# current_density_fault.py : IR currents with one Via1 overloaded
# ------------------------------------------------------------------------------
#
# The first Metal1 to Metal2 row of VDD gets 1.0 mA, which is 0.5 mA a cut in
# the two-cut stack against the 0.4 mA limit, so check-current-density must
# fail on VDD Via1. The other rows and nets are copied unchanged.

import shutil
import sys
from pathlib import Path

CURRENT = "1.000e-03"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
(target / "ir").mkdir(parents=True, exist_ok=True)
shutil.copyfile(source / "report.json", target / "report.json")
for csv in sorted((source / "ir").glob("*.current.csv")):
    shutil.copyfile(csv, target / "ir" / csv.name)

path = target / "ir" / "VDD.current.csv"
lines = path.read_text().splitlines(keepends=True)
for number, line in enumerate(lines[1:], start=1):
    fields = line.rstrip("\n").split(",")
    if {fields[0], fields[3]} == {"Metal1", "Metal2"}:
        lines[number] = ",".join(fields[:6] + [CURRENT]) + "\n"
        break
else:
    sys.exit(f"current_density_fault: no Metal1 to Metal2 row in {path}")
path.write_text("".join(lines))
print(f"current_density_fault: {CURRENT} A at Metal1 ({fields[1]}, {fields[2]}) in {path}")
