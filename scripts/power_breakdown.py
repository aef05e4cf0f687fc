#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py : sign-off's per-instance power summed by class and unit
# ------------------------------------------------------------------------------
#
# power_breakdown.py INSTANCES.TSV ACTIVITY.TCL NETLIST.V REPORT
#
# Reads the per-instance power table and the workload's activity that the
# sign-off power check wrote, and the final netlist that it was computed on.
# Each register is traced up its clock net, through clock buffers, to the
# clock gate that clocks it or to the clock's root. The report gives power by
# class (registers by gate, clock tree by level, gates, repair, hold, fan-out
# and port buffers, logic, macros), by unit (clock tree shared out by the
# registers below each buffer) and each gate's enable rate: its GCLK toggles
# over its CLK toggles on the workload.
#
# This is a reading aid, not a check. It stops with an error on any table
# line it cannot read, on a netlist instance missing from the table, and on
# a register without clock activity.

import collections
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: power_breakdown.py INSTANCES.TSV ACTIVITY.TCL NETLIST.V REPORT")
table_path, activity_path, netlist_path, report_path = sys.argv[1:]


def fail(message):
    sys.exit(f"power_breakdown: FAIL {message}")


# ------------------------------------------------------------------------------
# Power table
# ------------------------------------------------------------------------------

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
power = {}
with open(table_path) as handle:
    lines = handle.read().splitlines()
if not lines or lines[0].split("\t") != HEADER:
    fail(f"{table_path}: header is not {' '.join(HEADER)}")
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{table_path}:{number}: {len(fields)} fields, not 6")
    try:
        values = [float(value) for value in fields[2:]]
    except ValueError:
        fail(f"{table_path}:{number}: a power figure is not a number")
    if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
        fail(f"{table_path}:{number}: total is not internal + switching + leakage")
    power[fields[0]] = (fields[1], values)
if not power:
    fail(f"{table_path}: no instances")

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
activity = {}
with open(activity_path) as handle:
    for number, line in enumerate(handle, start=1):
        line = line.rstrip("\n")
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{activity_path}:{number}: activity line not read")
        try:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
        except ValueError:
            fail(f"{activity_path}:{number}: toggle rate is not a number")
if not activity:
    fail(f"{activity_path}: no activity lines")

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
text = open(netlist_path).read()
body = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, flags=re.DOTALL)
if not body:
    fail(f"{netlist_path}: no module")
instances = {}
drivers = {}
loads = collections.defaultdict(list)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
DECLARATION = {"wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}
for match in INSTANCE.finditer(body.group(1)):
    cell, name, pins = match.groups()
    if cell in DECLARATION:
        continue
    name = name.lstrip("\\").strip()
    connections = {}
    for pin, net in PIN.findall(pins):
        if net:
            net = net.strip().lstrip("\\")
            connections[pin] = net
            if pin in OUTPUTS or re.match(r"[AB]_DOUT", pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    instances[name] = (cell, connections)
if not instances:
    fail(f"{netlist_path}: no instances read")

missing = [name for name in instances if name not in power]
if missing:
    fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")


def is_register(cell):
    return re.match(r"sg13g2_(s?dfr|dfrbp|sdfrbp|dllrq|dlhq)", cell) is not None


def is_gate(cell):
    return cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def is_clock_buffer(name, cell):
    return name.startswith(("clkbuf", "clkload", "verdict_clock_delay")) or name == "read_clock_delay"


# ------------------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------------------

def unit_of(name):
    head = name.split(".")[0]
    return head if head.startswith("u_") else "top level"


def gate_name(name):
    return name[:-len(".u_cell")] if name.endswith(".u_cell") else name


def trace(net):
    """Climb from a clock net: (gate or root, buffers passed on the way)."""
    passed = []
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net, passed
        name, _pin = driver
        cell, connections = instances[name]
        if is_gate(cell):
            return gate_name(name), passed
        if re.match(r"sg13g2_(buf|inv|dlygate|clkbuf)", cell):
            passed.append(name)
            net = connections.get("A")
            continue
        return f"{name} ({cell})", passed
    fail(f"clock trace from {net} does not end")


registers = {}
buffer_sinks = collections.defaultdict(list)
buffer_gate = {}
for name, (cell, connections) in instances.items():
    if not is_register(cell):
        continue
    clock = connections.get("CLK") or connections.get("GATE") or connections.get("GATE_N")
    if clock is None:
        fail(f"register {name} has no clock pin")
    if f"{name}.CLK" not in activity and f"{name}.GATE" not in activity:
        fail(f"register {name} has no clock activity")
    head, passed = trace(clock)
    registers[name] = head
    for level, buffer in enumerate(passed, start=1):
        buffer_sinks[buffer].append(name)
        buffer_gate.setdefault(buffer, (head, level))

# A gate counts as a sink of the buffers above it, for its unit's share.
gates = {gate_name(name): (cell, connections) for name, (cell, connections) in instances.items() if is_gate(cell)}
gate_root = {}
for name, (cell, connections) in gates.items():
    head, passed = trace(connections["CLK"])
    gate_root[name] = head
    for level, buffer in enumerate(passed, start=1):
        buffer_sinks[buffer].append(name)
        buffer_gate.setdefault(buffer, (head, level))


def root_of(head):
    seen = set()
    while head in gate_root and head not in seen:
        seen.add(head)
        head = gate_root[head]
    return head


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def classify(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if is_register(cell):
        return "registers"
    if is_gate(cell):
        return "clock gates"
    if name in buffer_gate or is_clock_buffer(name, cell):
        return "clock tree buffers"
    if re.match(r"sg13g2_(fill|decap|antenna|tiel|tieh)", cell) or cell.startswith("sg13g2_fill"):
        return "fill, taps, ties, antenna"
    if name.startswith("rebuffer") or name.startswith("split"):
        return "repair buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("fanout") or name.startswith("max_cap") or name.startswith("max_length") or name.startswith("wire"):
        return "fan-out and wire buffers"
    if name.startswith("input") or name.startswith("output"):
        return "port buffers"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "other buffers and inverters"
    return "logic"


classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
units = collections.defaultdict(lambda: collections.defaultdict(float))
total = 0.0
for name, (cell, values) in power.items():
    kind = classify(name, cell)
    entry = classes[kind]
    entry[0] += 1
    entry[1] += values[0]
    entry[2] += values[1]
    entry[3] += values[3]
    total += values[3]
    if kind == "clock tree buffers" and buffer_sinks.get(name):
        sinks = buffer_sinks[name]
        for sink in sinks:
            units[unit_of(sink)]["clock tree"] += values[3] / len(sinks)
    else:
        units[unit_of(name)][kind if kind in ("registers", "logic") else "other"] += values[3]

# Clock buffers by level: counted up from the registers (1 = leaf).
levels = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
for name, (head, level) in buffer_gate.items():
    cell, values = power[name]
    side = "root" if head not in gates else "gated"
    levels[(side, level)][cell][0] += 1
    levels[(side, level)][cell][1] += values[3]

# Registers by the gate or root that clocks them.
by_head = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, head in registers.items():
    entry = by_head[head]
    entry[0] += 1
    entry[1] += power[name][1][3]
for name, sinks in buffer_sinks.items():
    head = buffer_gate[name][0]
    if head in by_head:
        by_head[head][2] += power[name][1][3]


def rate(head):
    cell_name = head + ".u_cell" if head + ".u_cell" in instances else head
    clock = activity.get(f"{cell_name}.CLK")
    gated = activity.get(f"{cell_name}.GCLK")
    if clock is None or gated is None:
        return None
    return gated / clock if clock else 0.0


def mw(value):
    return f"{value * 1e3:8.3f}"


out = []
out.append(f"power breakdown of {table_path}")
out.append(f"activity {activity_path}, netlist {netlist_path}")
out.append(f"total {total * 1e3:.3f} mW over {len(power)} instances, {len(registers)} registers, {len(gates)} clock gates")
out.append("")
out.append("by class                          count       mW   share  internal switching")
for kind, (count, internal, switching, summed) in sorted(classes.items(), key=lambda item: -item[1][3]):
    out.append(f"  {kind:30s} {count:6d} {mw(summed)} {100 * summed / total:6.1f}% {mw(internal)} {mw(switching)}")
out.append("")
out.append("registers by the rate of their clock                    regs   regs mW  uW a reg")
bands = [("on a root clock", None, None), ("gated, open 50% or more", 0.5, 2.0),
         ("gated, open 5% to 50%", 0.05, 0.5), ("gated, open under 5%", 0.0, 0.05)]
for label, low, high in bands:
    members = [head for head in by_head
               if (low is None and rate(head) is None)
               or (low is not None and rate(head) is not None and low <= rate(head) < high)]
    count = sum(by_head[head][0] for head in members)
    summed = sum(by_head[head][1] for head in members)
    each = 1e6 * summed / count if count else 0.0
    out.append(f"  {label:52s} {count:6d} {mw(summed)} {each:9.2f}")
out.append("")
out.append("registers by clock (gate or root)                            regs   regs mW  tree mW  enable")
for head, (count, summed, tree) in sorted(by_head.items(), key=lambda item: -(item[1][1] + item[1][2])):
    enable = rate(head)
    enable_text = f"{100 * enable:6.1f}%" if enable is not None else "   root"
    out.append(f"  {head[:58]:58s} {count:6d} {mw(summed)} {mw(tree)} {enable_text}")
out.append("")
out.append("clock tree buffers by level (1 = drives registers or gates), below the root and below gates")
for (side, level) in sorted(levels):
    cells = levels[(side, level)]
    parts = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, (count, _) in sorted(cells.items()))
    summed = sum(value for _, value in cells.values())
    out.append(f"  {side:5s} level {level:2d} {mw(summed)} mW  {parts}")
out.append("")
out.append("by unit (clock tree shared out by the registers below each buffer)")
out.append("  unit                        total mW  registers    logic  clock tree    other")
for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    out.append(f"  {unit:26s} {mw(sum(parts.values()))} {mw(parts['registers'])} {mw(parts['logic'])} "
               f"   {mw(parts['clock tree'])} {mw(parts['other'])}")
out.append("")
out.append("gates by enable rate")
for head in sorted(gates, key=lambda head: rate(head) if rate(head) is not None else 2):
    enable = rate(head)
    count = by_head.get(head, [0])[0]
    text_rate = f"{100 * enable:6.1f}%" if enable is not None else "  none"
    out.append(f"  {text_rate} {count:5d} regs  {head}")

with open(report_path, "w") as handle:
    handle.write("\n".join(out) + "\n")
print("\n".join(out[:40]))
