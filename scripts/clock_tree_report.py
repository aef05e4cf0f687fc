#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_tree_report.py : loads, wires and edges of the routed clock trees
# ------------------------------------------------------------------------------
#
# clock_tree_report.py DEF LIBERTY REPORT
#
# Reads the routed DEF and the slow-corner Liberty. For every clock net it
# takes the driver, the sinks, the routed wire length and the load (sink pin
# capacitance plus wire at the clock wire capacitance of the flow), and the
# edge that the driver gives that load by the Liberty table, for a 0.1 ns
# input edge. Nets are grouped by level below the root clock muxes and
# below the clock gates. Each gate is reported with its distance from the
# centroid of the cells that it drives.
#
# A reading aid, not a check. It stops on a DEF or Liberty line that it
# cannot read, and when a clock net has no driver.

import bisect
import collections
import math
import re
import statistics
import sys

if len(sys.argv) != 4:
    sys.exit("usage: clock_tree_report.py DEF LIBERTY REPORT")
def_path, lib_path, report_path = sys.argv[1:]

WIRE_FF_PER_UM = 0.144812     # flow's clock wire capacitance, fF per um
INPUT_EDGE_NS = 0.1
OUTPUTS = {"X", "Y", "GCLK", "Q"}


def fail(message):
    sys.exit(f"clock_tree_report: FAIL {message}")


# ------------------------------------------------------------------------------
# Liberty: input capacitance of every pin, output edge table of the drivers
# ------------------------------------------------------------------------------

library = open(lib_path).read()
cells = {}
for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', library):
    cells[match.group(1)] = match.end()
if not cells:
    fail(f"{lib_path}: no cells")


def block(start):
    depth = 1
    for index in range(start, len(library)):
        if library[index] == "{":
            depth += 1
        elif library[index] == "}":
            depth -= 1
            if depth == 0:
                return library[start:index]
    fail(f"{lib_path}: unbalanced braces")


pin_caps = {}
edge_tables = {}


def table(text, name):
    start = text.find(name)
    if start < 0:
        return None
    segment = text[start:text.index("}", start)]
    try:
        first = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', segment).group(1).split(",")]
        second = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', segment).group(1).split(",")]
        values = re.search(r"values\s*\((.*?)\)\s*;", segment, re.S).group(1)
        rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    except (AttributeError, ValueError):
        fail(f"{lib_path}: table {name} not read")
    return first, second, rows


def cell_data(cell):
    if cell in pin_caps:
        return
    if cell not in cells:
        fail(f"{lib_path}: no cell {cell}")
    text = block(cells[cell])
    caps = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        pin = match.group(1)
        end = text.find("\n    pin", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        cap = re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)
        # A scan flop's test_cell group names its pins again, without loads.
        if cap or pin not in caps:
            caps[pin] = float(cap.group(1)) * 1000 if cap else 0.0
        if pin in ("X", "GCLK") and "rise_transition" in body:
            edge_tables[cell] = table(body, "rise_transition")
    pin_caps[cell] = caps


def interpolate(grid, x, y):
    first, second, rows = grid

    def around(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    a0, a1 = around(first, x)
    b0, b1 = around(second, y)
    tx = (x - first[a0]) / (first[a1] - first[a0])
    ty = (y - second[b0]) / (second[b1] - second[b0])
    return (rows[a0][b0] * (1 - tx) * (1 - ty) + rows[a1][b0] * tx * (1 - ty)
            + rows[a0][b1] * (1 - tx) * ty + rows[a1][b1] * tx * ty)


# ------------------------------------------------------------------------------
# DEF: places, clock nets and their routed length
# ------------------------------------------------------------------------------

text = open(def_path).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail(f"{def_path}: no UNITS")
scale = float(units.group(1))
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if not components or not nets:
    fail(f"{def_path}: no COMPONENTS or NETS section")

places = {}
for line in components.group(1).split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if match:
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale)
if not places:
    fail(f"{def_path}: no placed components")


def wire_length(routing):
    total = 0.0
    for segment in re.split(r"\bNEW\b|\+ ROUTED", routing):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is None:
                last = (float(x), float(y))
                continue
            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / scale


clock_nets = {}
driver_of = {}
for entry in nets.group(1).split("\n    - ")[1:]:
    if "+ USE CLOCK" not in entry:
        continue
    name = entry.split()[0].replace("\\", "")
    head = entry.split("+", 1)[0]
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    driver = [(inst, pin) for inst, pin in pins if pin in OUTPUTS or inst == "PIN"]
    sinks = [(inst, pin) for inst, pin in pins if (inst, pin) not in driver]
    if not driver:
        fail(f"clock net {name} has no driver")
    routed = entry[len(head):]
    clock_nets[name] = (driver[0], sinks, wire_length(routed))
    if driver[0][0] != "PIN":
        driver_of[driver[0][0]] = name
if not clock_nets:
    fail(f"{def_path}: no clock nets")


def load_of(sinks, length):
    cap = length * WIRE_FF_PER_UM
    for inst, pin in sinks:
        if inst == "PIN":
            continue
        master = places[inst][0]
        if not master.startswith("sg13g2_"):
            continue
        cell_data(master)
        cap += pin_caps[master].get(pin, 0.0)
    return cap


# ------------------------------------------------------------------------------
# Levels below each root and gate
# ------------------------------------------------------------------------------

def is_gate(inst):
    return inst != "PIN" and places.get(inst, ("",))[0] == "sg13g2_slgcp_1"


def is_buffer(inst):
    return inst != "PIN" and re.match(r"sg13g2_(buf|dlygate)", places.get(inst, ("",))[0]) is not None


def head_of(net):
    """Level below the nearest root or gate, and which side it is on."""
    level = 1
    inst = clock_nets[net][0][0]
    while is_buffer(inst):
        upstream = [name for name, (driver, sinks, _) in clock_nets.items()
                    if any(sink == inst for sink, _pin in sinks)]
        if not upstream:
            break
        inst = clock_nets[upstream[0]][0][0]
        level += 1
    return ("gated" if is_gate(inst) else "root"), level


sink_index = collections.defaultdict(list)
for name, (driver, sinks, _) in clock_nets.items():
    for inst, _pin in sinks:
        sink_index[inst].append(name)


def head_fast(net):
    level = 1
    inst = clock_nets[net][0][0]
    seen = 0
    while is_buffer(inst) and seen < 64:
        upstream = sink_index.get(inst)
        if not upstream:
            break
        inst = clock_nets[upstream[0]][0][0]
        level += 1
        seen += 1
    return ("gated" if is_gate(inst) else "root"), level


groups = collections.defaultdict(list)
for name, (driver, sinks, length) in clock_nets.items():
    inst = driver[0]
    if inst == "PIN":
        continue
    master = places[inst][0]
    cell_data(master)
    load = load_of(sinks, length)
    edge = interpolate(edge_tables[master], INPUT_EDGE_NS, load / 1000) * 1000 if master in edge_tables else float("nan")
    leaf = all(not is_buffer(sink) and not is_gate(sink) for sink, _ in sinks)
    side, level = head_fast(name)
    kind = "leaf" if leaf else "inner"
    if is_gate(inst):
        kind = "gate output"
    groups[(side, kind, level)].append((master, len(sinks), length, load, edge))

out = [f"clock trees of {def_path}, edges from {lib_path} at a {INPUT_EDGE_NS} ns input edge",
       f"wire at {WIRE_FF_PER_UM} fF/um; level 1 is the net that a root mux, gate or buffer drives first",
       "",
       "side   kind          level  nets  drivers                           sinks  wire um  load fF  edge ps (median, max)"]
for key in sorted(groups):
    side, kind, level = key
    entries = groups[key]
    masters = collections.Counter(master.replace("sg13g2_", "") for master, *_ in entries)
    drivers = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    sinks = statistics.median(entry[1] for entry in entries)
    length = statistics.median(entry[2] for entry in entries)
    load = statistics.median(entry[3] for entry in entries)
    edges = [entry[4] for entry in entries if not math.isnan(entry[4])]
    edge = f"{statistics.median(edges):6.0f} {max(edges):6.0f}" if edges else "     -      -"
    out.append(f"{side:6s} {kind:13s} {level:5d} {len(entries):5d}  {drivers[:32]:32s} {sinks:6.0f} {length:8.0f} {load:8.1f}  {edge}")

# Gates against the cells that they drive
out.append("")
out.append("gate                                                     sinks  to centroid um  wire um  load fF")
distances = []
for name, (driver, sinks, length) in sorted(clock_nets.items()):
    inst = driver[0]
    if not is_gate(inst):
        continue
    points = [places[sink][1:] for sink, _ in sinks if sink in places]
    if not points:
        continue
    cx = sum(p[0] for p in points) / len(points)
    cy = sum(p[1] for p in points) / len(points)
    gx, gy = places[inst][1:]
    distance = abs(gx - cx) + abs(gy - cy)
    distances.append(distance)
    out.append(f"{inst[:56]:56s} {len(sinks):6d} {distance:14.1f} {length:8.0f} {load_of(sinks, length):8.1f}")
if distances:
    out.append(f"gates {len(distances)}, distance to the centroid of their sinks: median {statistics.median(distances):.1f} um, "
               f"largest {max(distances):.1f} um")

with open(report_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
print("\n".join(out[:40]))
print(out[-1])
