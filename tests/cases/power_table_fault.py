#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_table_fault.py : power table with one row cut short
# ------------------------------------------------------------------------------
#
# The row of the first register loses its total, as a table written half way
# would, so the breakdown must stop rather than sum what it can read.

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
for number, line in enumerate(lines[1:], start=1):
    fields = line.split("\t")
    if len(fields) == 6 and "sdfrbpq" in fields[1]:
        lines[number] = "\t".join(fields[:5])
        break
else:
    sys.exit(f"power_table_fault: no register row in {source}")
open(target, "w").write("\n".join(lines) + "\n")
print(f"power_table_fault: row of {fields[0]} cut to five fields in {target}")
