#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cones.py : new logic of a functional ECO
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp)")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
MACRO = re.compile(r"^RM_")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate)")
FUNCTION = re.compile(r"_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------

def read_directions(paths):
    """Output pins of each cell."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        bus = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin, bus = match.group(1), None, None
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    bus, pin = match.group(1), match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1) if bus is None else bus
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        outputs[cell].add(pin)
    return outputs


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unclosed bus: {text[:60]}")
        parts = []
        for part in re.findall(r"\\\S+|[^,\s{}]+(?:\s*\[\d+\])?", text[1:-1]):
            parts.append(part.strip())
        return parts
    return [text] if text else []


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.cells = {}            # instance -> cell
        self.pins = {}             # instance -> {pin: net}
        self.driver = {}           # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self._read(path, outputs)

    def _read(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith("wire") or statement.startswith("endmodule"):
                continue
            match = PORT.match(statement + ";")
            if match:
                kind, msb, lsb, name = match.groups()
                names = [name] if msb is None else \
                    [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(names)
                continue
            if statement.startswith("assign"):
                raise NetlistError(f"{path}: assign statements are not read: {statement[:80]}")
            match = INSTANCE.match(statement + ";")
            if not match:
                raise NetlistError(f"{path}: unread statement: {statement[:100]}")
            cell, name, connections = match.groups()
            pins = {}
            for pin, value in PIN.findall(connections):
                nets = split_bus(value)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for position, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if is_constant(net):
                    continue
                if pin.split("[")[0] in outputs.get(cell, ()):
                    if net in self.driver:
                        raise NetlistError(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, cell, pin, outputs):
        return pin.split("[")[0] in outputs.get(cell, ())


def is_constant(net):
    return re.fullmatch(r"1'b[01]", net) is not None


def function_of(cell):
    """A cell's function: its name without the drive strength; scan flops as plain."""
    base = FUNCTION.sub("", cell)
    return base.replace("sg13g2_sdf", "sg13g2_df")


def boundary_cell(cell):
    return SEQUENTIAL.match(cell) is not None or MACRO.match(cell) is not None




# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

# Synthesis restructures unchanged logic freely, so nets of the two
# syntheses and the layout are paired by their values over random patterns
# of the ports and of the outputs of registers, macros and clock gates, which
# keep their names. The pairing only finds the cone: the equivalence proof of
# the final netlist against the new synthesis is what shows the patch right.
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    """Each cell's output functions as Python expressions over its input pins."""
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"I?QN?\b|int_", text):
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def random_value(key):
    import hashlib
    import random
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


class Signatures:
    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.memo = {}

    def of(self, net):
        if is_constant(net):
            return MASK if net.endswith("1") else 0
        if net in self.memo:
            value = self.memo[net]
            if value is None:
                raise NetlistError(f"{self.netlist.path}: combinational loop at {net}")
            return value
        netlist = self.netlist
        if net in netlist.inputs:
            value = random_value(("port", net))
        elif net not in netlist.driver:
            value = 0
        else:
            inst, pin = netlist.driver[net]
            cell = netlist.cells[inst]
            if cell in TIE:
                value = MASK * TIE[cell]
            elif boundary_cell(cell):
                value = random_value(("inst", inst, pin))
            else:
                self.memo[net] = None
                function = self.functions.get(cell, {}).get(pin)
                if function is None:
                    raise NetlistError(f"no Liberty function for {cell} {pin}")
                values = {}
                for in_pin, in_net in netlist.pins[inst].items():
                    if not netlist.is_output(cell, in_pin, self.outputs):
                        values[in_pin] = self.of(in_net)
                value = eval(function, {}, values) & MASK
        self.memo[net] = value
        return value


def informative(signature):
    """Nearly constant signatures pair unrelated nets, so they pair nothing."""
    ones = bin(signature).count("1")
    return PATTERNS // 64 <= ones <= PATTERNS - PATTERNS // 64


# ------------------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------------------

def endpoints(netlist, outputs):
    """(instance, pin, net) of every register, macro and clock-gate input, and output ports."""
    found = []
    for inst, cell in netlist.cells.items():
        if not boundary_cell(cell):
            continue
        for pin, net in netlist.pins[inst].items():
            if not netlist.is_output(cell, pin, outputs):
                found.append((inst, pin, net))
    for port in netlist.outputs:
        found.append(("", port, port))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco11_")
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    layout = Netlist(args.layout, outputs)
    old_keys = Signatures(old, outputs, functions)
    new_keys = Signatures(new, outputs, functions)


    # ---- changed endpoints ------------------------------------------------
    changed = []
    for inst, pin, net in endpoints(new, outputs):
        if inst and inst not in old.cells:
            changed.append((inst, pin, net, "new register"))
            continue
        old_net = old.pins[inst].get(pin) if inst else pin
        if old_net is None:
            changed.append((inst, pin, net, "pin not connected before"))
            continue
        if new_keys.of(net) != old_keys.of(old_net):
            changed.append((inst, pin, net, "cone differs"))
    new_registers = sorted({inst for inst, _, _, why in changed if why == "new register"})
    for inst in old.cells:
        if boundary_cell(old.cells[inst]) and inst not in new.cells:
            raise SystemExit(f"eco_cones: {inst} is gone from the new synthesis; removals are not handled")

    # Layout nets by signature. Repair renames and restructures: a gate of the
    # old synthesis may keep its name in the layout and drive the complement
    # of its old net, so a cone input is found by its signature alone. Ports
    # and hold delay cells are passed over, and unbuffered nets come first.
    layout_keys = Signatures(layout, outputs, functions)
    layout_by_key = defaultdict(list)
    for net, (inst, pin) in layout.driver.items():
        cell = layout.cells[inst]
        if net in layout.outputs or re.match(r"^sg13g2_dlygate", cell):
            continue
        layout_by_key[layout_keys.of(net)].append(net)

    alternatives = {}

    def layout_depth(net):
        depth = 0
        while net in layout.driver and depth < 64:
            inst, _ = layout.driver[net]
            if not re.match(r"^sg13g2_(buf|clkbuf|inv)_", layout.cells[inst]):
                break
            net = layout.pins[inst]["A"]
            depth += 1
        return depth

    def layout_match(net):
        signature = new_keys.of(net)
        if not informative(signature):
            return None
        candidates = layout_by_key.get(signature, [])
        if not candidates:
            return None
        ranked = sorted(candidates, key=lambda n: (BUFFER.match(layout.cells[layout.driver[n][0]]) is not None,
                                                   len(layout.loads[n]), n))
        alternatives[ranked[0]] = ranked
        return ranked[0]

    # ---- the cone of new logic ---------------------------------------------
    new_gates = {}        # new-synthesis instance -> cell
    inputs = {}           # new-synthesis net -> layout net, at the cone's edge
    constants = {}        # new-synthesis net -> 0/1
    stack = []
    for inst in new_registers:
        new_gates[inst] = new.cells[inst]
    control_pins = {"CLK", "RESET_B", "SET_B", "GATE"}
    for inst, pin, net, _ in changed:
        if inst in new_registers and pin in control_pins:
            continue
        stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or is_constant(net):
            continue
        seen.add(net)
        key = new_keys.of(net)
        if net in new.driver and new.cells[new.driver[net][0]] in TIE:
            constants[net] = TIE[new.cells[new.driver[net][0]]]
            continue
        # A gate is copied rather than matched where the layout carries its
        # signal only two or more buffers or inverters deep: those chains are
        # slow (the cut stage's select lines take 6 ns), because nothing in
        # release 1.0 needed them fast.
        found = layout_match(net)
        if found is not None and layout_depth(found) >= 2 and net in new.driver \
                and not boundary_cell(new.cells[new.driver[net][0]]):
            found = None
        if found is not None:
            inputs[net] = found
            continue
        if net in new.inputs:
            raise SystemExit(f"eco_cones: input port {net} has no single input buffer in the layout")
        if net not in new.driver:
            raise SystemExit(f"eco_cones: {net} has no driver in the new synthesis")
        inst, _ = new.driver[net]
        cell = new.cells[inst]
        if boundary_cell(cell) and inst not in new_registers:
            raise SystemExit(f"eco_cones: register {inst} of the new synthesis is missing from the layout")
        new_gates[inst] = cell
        if inst in new_registers and not SEQUENTIAL.match(cell):
            continue
        for pin, in_net in new.pins[inst].items():
            if not new.is_output(cell, pin, outputs):
                stack.append(in_net)
    # A new register's clock and reset come from the net that a register of
    # the layout has on the same pin, where the new synthesis gives both one
    # net: its clock tree leaf and reset tree are then chosen by place.
    siblings = defaultdict(list)
    for inst, cell in new.cells.items():
        if SEQUENTIAL.match(cell) and inst not in new_registers and inst in layout.cells:
            for pin in control_pins & set(new.pins[inst]):
                siblings[new.pins[inst][pin]].append((inst, pin))
    for inst in new_registers:
        for pin in sorted(control_pins & set(new.pins[inst])):
            net = new.pins[inst][pin]
            if net in inputs:
                continue
            found = [(s, p) for s, p in siblings.get(net, []) if p == pin]
            if not found:
                raise SystemExit(f"eco_cones: no register of the layout shares {inst} {pin} ({net})")
            sibling, sibling_pin = sorted(found)[0]
            inputs[net] = layout.pins[sibling][sibling_pin]

    # ---- buffers ---------------------------------------------------------------
    # Synthesis buffers inside the cone are left out, their loads joined to
    # their inputs: the repair after placement buffers what the layout needs.
    alias = {}
    for inst in sorted(new_gates):
        cell = new_gates[inst]
        if re.match(r"^sg13g2_buf_", cell):
            pins = new.pins[inst]
            alias[pins["X"]] = pins["A"]
            del new_gates[inst]

    def resolved(net):
        while net in alias and net not in inputs and net not in constants:
            net = alias[net]
        return net

    # ---- unused gates ------------------------------------------------------------
    # A gate whose output only reached a pin that is now fed from the layout
    # (a clock or reset buffer, say) is dropped.
    while True:
        used = set()
        for inst, cell in new_gates.items():
            for pin, net in new.pins[inst].items():
                if not new.is_output(cell, pin, outputs):
                    used.add(resolved(net))
        for inst, pin, net, why in changed:
            if inst not in new_registers:
                used.add(resolved(net))
        unused = [inst for inst, cell in new_gates.items()
                  if inst not in new_registers and not SEQUENTIAL.match(cell)
                  and not any(net in used for pin, net in new.pins[inst].items()
                              if new.is_output(cell, pin, outputs))]
        if not unused:
            break
        for inst in unused:
            del new_gates[inst]

    # ---- names ---------------------------------------------------------------
    def odb_name(name):
        if name.startswith("\\"):
            return name[1:].replace("[", "\\[").replace("]", "\\]")
        return name

    gate_names = {}
    for inst in new_gates:
        if inst in new_registers:
            gate_names[inst] = odb_name(inst)
        else:
            gate_names[inst] = args.prefix + odb_name(inst).strip("_").replace("\\", "")
    net_names = {}

    def new_net_name(net):
        if net not in net_names:
            net_names[net] = f"{args.prefix}n{len(net_names)}"
        return net_names[net]

    def net_ref(net):
        net = resolved(net)
        if is_constant(net):
            return ["const", net[-1]]
        if net in constants:
            return ["const", str(constants[net])]
        if net in inputs:
            return ["layout"] + [odb_name(n) for n in alternatives.get(inputs[net], [inputs[net]])]
        return ["new", new_net_name(net)]

    # ---- endpoints of the layout that move to new nets ------------------------
    rewired = []
    for inst, pin, net, why in changed:
        if inst in new_registers:
            continue
        if not inst:
            print(f"eco_cones: output port {pin} changed"); continue
        if inst not in layout.cells:
            raise SystemExit(f"eco_cones: {inst} is not in the layout")
        rewired.append((odb_name(inst), pin, net_ref(net), layout.pins[inst].get(pin)))

    # ---- the sweep ------------------------------------------------------------
    # Cells that drive only pins which the change rewires lose every load.
    moved_pins = defaultdict(int)
    for inst, pin, _, old_net in rewired:
        if old_net:
            moved_pins[old_net] += 1
    dead = []
    for net, count in moved_pins.items():
        if net in layout.driver and len(layout.loads[net]) == count:
            dead.append(odb_name(layout.driver[net][0]))

    # ---- output -----------------------------------------------------------------
    def tcl_list(items):
        return "{" + " ".join("{" + " ".join("{" + str(x) + "}" for x in item) + "}" for item in items) + "}"

    cells = []
    for inst in sorted(new_gates):
        cell = new_gates[inst]
        connections = []
        for pin, net in sorted(new.pins[inst].items()):
            direction = "out" if new.is_output(cell, pin, outputs) else "in"
            ref = net_ref(net)
            connections.append([pin, direction] + ref)
        cells.append((gate_names[inst], cell, connections))

    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/eco_cones.py: the ECO's new cells, their nets and rewired pins\n")
        handle.write(f"# old synthesis {args.old}\n# new synthesis {args.new}\n# layout {args.layout}\n")
        handle.write("set eco_cells {\n")
        for name, cell, connections in cells:
            handle.write(f"    {{{{{name}}} {cell} {{")
            handle.write(" ".join("{" + " ".join("{" + str(x) + "}" for x in c) + "}" for c in connections))
            handle.write("}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for inst in new_registers:
            handle.write(f"    {{{gate_names[inst]}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewired {\n")
        for inst, pin, ref, old_net in rewired:
            handle.write(f"    {{{{{inst}}} {{{pin}}} {{{' '.join(ref)}}} {{{odb_name(old_net) if old_net else ''}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_dead {\n")
        for inst in sorted(dead):
            handle.write(f"    {{{inst}}}\n")
        handle.write("}\n")

    # every new net has one driver among the new cells
    driven = defaultdict(int)
    read = set()
    for _, cell, connections in cells:
        for pin, direction, kind, *name in connections:
            if kind == "new":
                if direction == "out":
                    driven[name[0]] += 1
                else:
                    read.add(name[0])
    for _, _, ref, _ in rewired:
        if ref[0] == "new":
            read.add(ref[1])
    for net in read:
        if driven[net] != 1:
            raise SystemExit(f"eco_cones: new net {net} has {driven[net]} drivers")

    registers = sum(1 for _, cell, _ in cells if SEQUENTIAL.match(cell))
    with open(args.report, "w") as handle:
        handle.write(f"new registers      {len(new_registers)}\n")
        handle.write(f"new cells          {len(cells)} ({registers} registers, {len(cells) - registers} gates)\n")
        handle.write(f"cone inputs        {len(inputs)}\n")
        handle.write(f"rewired pins       {len(rewired)}\n")
        handle.write(f"cells swept        {len(dead)}\n\n")
        handle.write("changed endpoints\n")
        for inst, pin, net, why in changed:
            handle.write(f"  {inst or 'port'} {pin}: {why}\n")
        handle.write("\nnew cells by kind\n")
        kinds = defaultdict(int)
        for _, cell, _ in cells:
            kinds[cell] += 1
        for cell, count in sorted(kinds.items()):
            handle.write(f"  {cell:28s} {count}\n")
        handle.write("\ncone inputs (new synthesis net -> layout net)\n")
        for net, found in sorted(inputs.items()):
            handle.write(f"  {net} -> {found}\n")
        handle.write("\nswept\n")
        for inst in dead:
            handle.write(f"  {inst}\n")
    print(open(args.report).read().split("\nchanged endpoints")[0])
    other = [c for c in changed if c[3] == "cone differs" and c[0] not in new_registers]
    for inst, pin, net, why in other:
        print(f"eco_cones: changed endpoint {inst} {pin} ({why})")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")
