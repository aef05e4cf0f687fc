#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# xcheck_fault.py : netlist whose cmt_valid flop never resets
# ------------------------------------------------------------------------------
#
# The flop behind cmt_valid loses its reset and holds its own output, so it
# stays unknown from the start. The four-state simulation must fail on it.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
statements = text.split(";")


def driver_of(net):
    pattern = re.compile(r"\.(Q|X)\s*\(\s*" + re.escape(net) + r"\s*\)")
    for index, statement in enumerate(statements):
        match = pattern.search(statement)
        if match:
            return index, match.group(1)
    sys.exit(f"xcheck_fault: nothing drives {net}")


net = "cmt_valid"
for _ in range(8):
    index, pin = driver_of(net)
    if pin == "Q":
        break
    net = re.search(r"\.A\s*\(\s*([^()\s]+)\s*\)", statements[index]).group(1)
else:
    sys.exit("xcheck_fault: no flop behind cmt_valid")

flop = statements[index]
flop = re.sub(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", flop)
flop = re.sub(r"\.D\s*\([^()]*\)", f".D({net})", flop)
statements[index] = flop
open(target, "w").write(";".join(statements))
print(f"xcheck_fault: {flop.split('(')[0].strip()} holds {net} without reset")
