#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_fault.py : netlist with scan chain 3 cut open
# ------------------------------------------------------------------------------
#
# The scan input of the 20th flop from the end of chain 3 is tied low, so the
# chain shifts zeros from there on. The flush simulation must fail on it.

import re
import sys

CHAIN = 3
DEPTH = 20

source, target = sys.argv[1], sys.argv[2]
statements = open(source).read().split(";")
drivers = {}
for index, statement in enumerate(statements):
    for net in re.findall(r"\.(?:Q|X|Y)\s*\(\s*([^()\s]+)\s*\)", statement):
        drivers[net] = index


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()\s]+)\s*\)", statement)
    return match.group(1) if match else None


net = f"scan_out[{CHAIN}]"
flops = 0
while True:
    if net not in drivers:
        sys.exit(f"scan_fault: nothing drives {net}")
    index = drivers[net]
    statement = statements[index]
    if re.match(r"\s*sg13g2_sdf", statement):
        flops += 1
        if flops == DEPTH:
            break
        net = pin_net(statement, "SCD")
    else:
        net = pin_net(statement, "A")

statements[index] = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", statement)
open(target, "w").write(";".join(statements))
name = statement.strip().split()[1]
print(f"scan_fault: scan input of {name} tied low, chain {CHAIN} cut {DEPTH} flops before scan_out")
