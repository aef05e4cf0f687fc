#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py : scan chain lengths for the shift simulation
# ------------------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 8
REPORT_LINE = re.compile(r"^scan:\s+(\w+)\s+scan_in\[(\d+)\]\s+(\d+)\s+flops\b")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class ChainError(Exception):
    pass


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Stitching report
# ------------------------------------------------------------------------------

def lengths_from_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT_LINE.match(line.strip())
            if match:
                chain = int(match.group(2))
                if chain in lengths:
                    fail(f"{path} lists scan_in[{chain}] twice")
                lengths[chain] = int(match.group(3))
    return lengths


# ------------------------------------------------------------------------------
# Netlist trace
# ------------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    drivers = {}
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement.startswith("sg13g2_") and not statement.startswith("RM_"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"cannot read the instance '{statement[:60]}'")
        master, name = match.group(1), match.group(2)
        pins = dict(PIN.findall(match.group(3)))
        cells[name] = (master, pins)
        for pin in ("Q", "X", "Y"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = name
    return cells, drivers


def trace_chain(cells, drivers, chain):
    """Walk back from scan_out through buffers, inverters and scan flops."""
    net = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    count = 0
    inversions = 0
    seen = set()
    while net != target:
        if net in seen:
            raise ChainError(f"chain {chain} loops at {net}")
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            raise ChainError(f"chain {chain} is broken, nothing drives {net}")
        master, pins = cells[name]
        if master.startswith("sg13g2_sdf"):
            count += 1
            net = pins.get("SCD", "")
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins.get("A", "")
        elif re.match(r"sg13g2_inv_", master):
            inversions += 1
            net = pins.get("A", "")
        else:
            raise ChainError(f"chain {chain} runs through {master} {name}")
    return count, inversions % 2


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="stitching report or log with the 'scan:' lines")
    parser.add_argument("--out", required=True, help="plusargs file for the testbench")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    traced = {}
    for chain in range(CHAINS):
        try:
            traced[chain] = trace_chain(cells, drivers, chain)
        except ChainError as error:
            if not args.report:
                fail(error)
            traced[chain] = (None, 0)
            print(f"netlist trace: {error}")

    # Lengths come from the stitching report when there is one, so that a
    # netlist that lost or gained a flop is left to the simulation to find.
    if args.report:
        lengths = lengths_from_report(args.report)
        if sorted(lengths) != list(range(CHAINS)):
            fail(f"{args.report} gives chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
        source = args.report
    else:
        lengths = {chain: traced[chain][0] for chain in range(CHAINS)}
        source = args.netlist

    # An odd number of inverters on a chain turns the pattern over at scan_out.
    with open(args.out, "w") as handle:
        for chain in range(CHAINS):
            length, inverted = lengths[chain], traced[chain][1]
            handle.write(f"+chain_length_{chain}={length}\n+chain_inverted_{chain}={inverted}\n")
            if traced[chain][0] is None:
                note = ", netlist trace broken"
            elif traced[chain][0] != length:
                note = f", netlist trace gives {traced[chain][0]}"
            else:
                note = ""
            polarity = "inverted" if inverted else "true"
            print(f"scan chain {chain}: {length:5d} flops, {polarity}{note}")
    print(f"scan chains: lengths from {source}")


if __name__ == "__main__":
    main()
