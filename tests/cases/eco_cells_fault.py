#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cells_fault.py : ECO layout with one release cell moved
# ------------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1:]
moved = False
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if not moved:
            match = re.match(r"(\s*- \S+ (?!sg13g2_fill)sg13g2_\S+ .*\+ PLACED \( )(\d+) (\d+)( \).*)", line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}{match.group(4)}\n"
                moved = True
        out.write(line)
if not moved:
    sys.exit("eco_cells_fault: no placed cell found")
