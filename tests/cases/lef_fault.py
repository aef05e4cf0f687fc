#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lef_fault.py : abstract with one pin moved along its edge
# ------------------------------------------------------------------------------
#
# rx_data[0] moves 2.0 um up the west edge, so the outline check must find
# its shape changed.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"^\s*PIN rx_data\[0\]\n.*?^\s*END rx_data\[0\]\s*$", text, flags=re.MULTILINE | re.DOTALL)
if not pin:
    sys.exit(f"lef_fault: no pin rx_data[0] in {source}")


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return f"RECT  {x1:g} {y1 + 2.0:g} {x2:g} {y2 + 2.0:g} ;"


moved, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, pin.group(0))
if count == 0:
    sys.exit(f"lef_fault: rx_data[0] has no RECT in {source}")
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"lef_fault: rx_data[0] moved 2.0 um up in {target}")
