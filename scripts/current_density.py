#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# current_density.py : supply grid currents against the kit's limits
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
BUCKET_UM = 20.0
EXAMPLES = 5

# The IR analysis merges mesh nodes that lie closer than its node pitch (at
# most 10 um), so a via can be reported at a node up to half that pitch away
# from its cuts. A via row goes to the array within this reach of both of its
# ends that lies closest to them.
VIA_REACH_UM = 5.0

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "VOLTAGE", "ORIGINAL",
               "PATTERN", "ESTCAP", "FIXEDBUMP"}


class CheckError(Exception):
    pass


def statements(text):
    return [part.split() for part in text.split(";") if part.strip()]


def block(keyword, text, tail=""):
    pattern = (rf"^[ \t]*{keyword}[ \t]+(\S+){tail}[ \t]*\n(.*?)"
               rf"^[ \t]*END[ \t]+\1(?=\s)")
    return re.finditer(pattern, text, re.M | re.S)


# ------------------------------------------------------------------------------
# Spatial index
# ------------------------------------------------------------------------------

class Grid:
    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)
        self.items = []

    def add(self, rect, item):
        index = len(self.items)
        self.items.append((rect, item))
        for bx in range(rect[0] // self.bucket, rect[2] // self.bucket + 1):
            for by in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
                self.cells[bx, by].append(index)

    def near(self, x, y, reach=0):
        found = set()
        for bx in range((x - reach) // self.bucket, (x + reach) // self.bucket + 1):
            for by in range((y - reach) // self.bucket, (y + reach) // self.bucket + 1):
                for index in self.cells.get((bx, by), ()):
                    if index in found:
                        continue
                    rect = self.items[index][0]
                    if (rect[0] - reach <= x <= rect[2] + reach
                            and rect[1] - reach <= y <= rect[3] + reach):
                        found.add(index)
        return [self.items[index][1] for index in sorted(found)]

    def overlapping(self, rect):
        found = set()
        for bx in range(rect[0] // self.bucket, rect[2] // self.bucket + 1):
            for by in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
                for index in self.cells.get((bx, by), ()):
                    other = self.items[index][0]
                    if (other[0] <= rect[2] and rect[0] <= other[2]
                            and other[1] <= rect[3] and rect[1] <= other[3]):
                        found.add(index)
        return [self.items[index][1] for index in sorted(found)]


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Library:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}


def via_array(fields, where):
    cut_x, cut_y = fields["CUTSIZE"]
    space_x, space_y = fields["CUTSPACING"]
    rows, columns = fields.get("ROWCOL", (1, 1))
    origin_x, origin_y = fields.get("ORIGIN", (0, 0))
    if "PATTERN" in fields:
        raise CheckError(f"{where}: via arrays with a PATTERN are not handled")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = fields["LAYERS"]
    box = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
    return {"bottom": bottom, "cut": cut, "top": top, "cuts": int(rows * columns), "box": box}


def generated_via(tokens, where):
    fields = {}
    keys = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2,
            "OFFSET": 4, "LAYERS": 3, "VIARULE": 1, "PATTERN": 1}
    index = 0
    while index < len(tokens):
        key = tokens[index]
        if key == "+":
            index += 1
            continue
        if key not in keys:
            raise CheckError(f"{where}: unexpected '{key}' in a via definition")
        values = tokens[index + 1:index + 1 + keys[key]]
        if key not in ("LAYERS", "VIARULE", "PATTERN"):
            values = [float(value) for value in values]
        fields[key] = values
        index += 1 + keys[key]
    for key in ("CUTSIZE", "CUTSPACING", "LAYERS"):
        if key not in fields:
            raise CheckError(f"{where}: via definition without {key}")
    return fields


def fixed_via(rects, library, where):
    cut_rects = [(layer, box) for layer, box in rects if library.layers.get(layer, {}).get("type") == "CUT"]
    metals = sorted({layer for layer, _ in rects if library.layers.get(layer, {}).get("type") == "ROUTING"},
                    key=library.order.index)
    cut_layers = {layer for layer, _ in cut_rects}
    if len(cut_layers) != 1 or len(metals) != 2:
        raise CheckError(f"{where}: via without exactly one cut layer and two metals")
    boxes = [box for _, box in cut_rects]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return {"bottom": metals[0], "cut": cut_layers.pop(), "top": metals[1], "cuts": len(boxes), "box": box}


def read_lef(path, library):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())

    for match in block("LAYER", text):
        name, body = match.group(1), match.group(2)
        layer = {"type": None, "limit": None}
        for tokens in statements(body):
            if tokens[0] == "TYPE":
                layer["type"] = tokens[1]
            elif tokens[0] == "DCCURRENTDENSITY":
                if len(tokens) != 3 or tokens[1] != "AVERAGE":
                    raise CheckError(f"{path}: {name} DCCURRENTDENSITY '{' '.join(tokens)}' is not a single value")
                layer["limit"] = float(tokens[2])
        if layer["type"] is None:
            continue
        if name not in library.layers:
            library.order.append(name)
        library.layers[name] = layer

    for match in block("VIA", text, r"(?:[ \t]+DEFAULT)?"):
        name, body = match.group(1), match.group(2)
        where = f"{path}: via {name}"
        tokens = statements(body)
        if any(statement[0] == "VIARULE" for statement in tokens):
            flat = [token for statement in tokens if statement[0] != "RESISTANCE" for token in statement]
            library.vias[name] = via_array(generated_via(flat, where), where)
            continue
        rects, layer = [], None
        for statement in tokens:
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] == "RECT":
                values = [float(value) for value in statement[-4:]]
                rects.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3]))))
            elif statement[0] not in ("RESISTANCE", "DEFAULT"):
                raise CheckError(f"{where}: unexpected '{statement[0]}'")
        library.vias[name] = fixed_via(rects, library, where)

    for match in block("MACRO", text):
        name, body = match.group(1), match.group(2)
        macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
        head = re.split(r"^[ \t]*(?:PIN|OBS)\b", body, maxsplit=1, flags=re.M)[0]
        for tokens in statements(head):
            if tokens[0] == "CLASS":
                macro["class"] = tokens[1]
            elif tokens[0] == "SIZE":
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "ORIGIN":
                macro["origin"] = (float(tokens[1]), float(tokens[2]))
        for pin in block("PIN", body):
            pin_name, pin_body = pin.group(1), pin.group(2)
            use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
            if not use or use.group(1) not in ("POWER", "GROUND"):
                continue
            shapes = []
            for port in re.finditer(r"^[ \t]*PORT[ \t]*\n(.*?)^[ \t]*END[ \t]*$", pin_body, re.M | re.S):
                layer = None
                for tokens in statements(port.group(1)):
                    if tokens[0] == "LAYER":
                        layer = tokens[1]
                    elif tokens[0] == "RECT":
                        values = [float(value) for value in tokens[-4:]]
                        shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
                    elif tokens[0] != "CLASS":
                        raise CheckError(f"{path}: {name} pin {pin_name}: '{tokens[0]}' in a supply pin is not handled")
            macro["pins"][pin_name] = shapes
        library.macros[name] = macro


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return statements(match.group(1))


def transform(box, macro, origin, orient):
    width, height = macro["size"]
    shift_x, shift_y = macro["origin"]
    x1, y1, x2, y2 = box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


class Layout:
    def __init__(self, dbu):
        bucket = round(BUCKET_UM * dbu)
        self.dbu = dbu
        self.nets = set()
        self.carriers = defaultdict(lambda: Grid(bucket))
        self.pins = defaultdict(lambda: Grid(bucket))
        self.vias = defaultdict(lambda: Grid(bucket))
        self.via_list = defaultdict(list)


def read_def(path, library):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    layout = Layout(dbu)

    def um_box(box):
        return tuple(round(value * dbu) for value in box)

    # Via definitions
    vias = {name: dict(via, box=um_box(via["box"])) for name, via in library.vias.items()}
    if re.search(r"^VIAS\s", text, re.M):
        for tokens in section(text, "VIAS", path):
            name, where = tokens[1], f"{path}: via {tokens[1]}"
            if "RECT" in tokens or "POLYGON" in tokens:
                if "POLYGON" in tokens:
                    raise CheckError(f"{where}: POLYGON vias are not handled")
                rects, index = [], 2
                while index < len(tokens):
                    if tokens[index] == "RECT":
                        layer = tokens[index + 1]
                        values = [float(tokens[index + position]) for position in (3, 4, 7, 8)]
                        rects.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3]))))
                        index += 10
                    else:
                        index += 1
                via = fixed_via(rects, library, where)
            else:
                via = via_array(generated_via(tokens[2:], where), where)
            vias[name] = dict(via, box=tuple(round(value) for value in via["box"]))

    # Special nets
    wildcard, explicit = {}, {}
    for tokens in section(text, "SPECIALNETS", path):
        net = tokens[1]
        wires, placed, use = [], [], None
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance == "*":
                wildcard[pin] = net
            elif instance != "PIN":
                explicit[instance, pin] = net
            index = end + 1
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError(f"{path}: net {net}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = routing(tokens, index + (3 if keyword == "SHIELD" else 2), net, vias, wires, placed, path)
            elif keyword == "RECT":
                layer = tokens[index + 2]
                values = [int(tokens[index + position]) for position in (4, 5, 8, 9)]
                wires.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])), "RECT"))
                index += 11
            elif keyword in NET_OPTIONS:
                if keyword == "USE":
                    use = tokens[index + 2]
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise CheckError(f"{path}: net {net}: '+ {keyword}' is not handled")
        if use not in ("POWER", "GROUND"):
            continue
        layout.nets.add(net)
        for layer, box, shape in wires:
            width = min(box[2] - box[0], box[3] - box[1])
            layout.carriers[net, layer].add(box, {"box": box, "width": width, "what": f"{layer} {shape}"})
        for via in placed:
            layout.vias[net, via["cut"]].add(via["box"], via)
            layout.via_list[net, via["cut"]].append(via)
    if not layout.nets:
        raise CheckError(f"{path}: no supply nets in SPECIALNETS")

    # Instance supply pins
    for tokens in section(text, "COMPONENTS", path):
        instance, master = tokens[1], tokens[2]
        status = next((token for token in tokens if token in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            continue
        position = tokens.index(status)
        origin = (int(tokens[position + 2]), int(tokens[position + 3]))
        orient = tokens[position + 5]
        if master not in library.macros:
            raise CheckError(f"{path}: {instance} is a {master}, which no LEF defines")
        macro = library.macros[master]
        frame = {"size": um_box(macro["size"]), "origin": um_box(macro["origin"])}
        for pin, shapes in macro["pins"].items():
            net = explicit.get((instance, pin), wildcard.get(pin))
            if net not in layout.nets:
                continue
            pieces = defaultdict(list)
            for layer, box in shapes:
                pieces[layer].append(transform(um_box(box), frame, origin, orient))
            # A macro's supply pins run across it and carry the grid's
            # current, so they are checked like wires. A standard cell's pin
            # only joins its rail.
            for layer, boxes in pieces.items():
                if macro["class"] == "BLOCK":
                    for box in boxes:
                        width = min(box[2] - box[0], box[3] - box[1])
                        layout.carriers[net, layer].add(box, {"box": box, "width": width,
                                                              "what": f"{layer} pin {pin} of {instance}"})
                    continue
                cell_pin = {"boxes": boxes}
                for box in boxes:
                    layout.pins[net, layer].add(box, cell_pin)
    return layout


def routing(tokens, index, net, vias, wires, placed, path):
    while True:
        layer, width = tokens[index], int(tokens[index + 1])
        index += 2
        shape = "wire"
        while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "STYLE":
                raise CheckError(f"{path}: net {net}: wires with a STYLE are not handled")
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        points = []
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                points.append((x, y, extension))
                index = end + 1
                continue
            name = tokens[index]
            if name not in vias:
                raise CheckError(f"{path}: net {net}: unknown via '{name}'")
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                if tokens[index] != "N":
                    raise CheckError(f"{path}: net {net}: rotated via {name} is not handled")
                index += 1
            if index < len(tokens) and tokens[index] == "DO":
                raise CheckError(f"{path}: net {net}: via arrays (DO) are not handled")
            if not points:
                raise CheckError(f"{path}: net {net}: via {name} without a point")
            via = vias[name]
            x, y = points[-1][:2]
            box = via["box"]
            placed.append({"cut": via["cut"], "bottom": via["bottom"], "top": via["top"],
                           "cuts": via["cuts"], "centre": (x, y),
                           "box": (x + box[0], y + box[1], x + box[2], y + box[3])})
        # Special wires end flush with their points unless a point gives an
        # extension.
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                raise CheckError(f"{path}: net {net}: diagonal wire on {layer} is not handled")
            half = width // 2
            if y1 == y2:
                left, right = ((x1, e1), (x2, e2)) if x1 <= x2 else ((x2, e2), (x1, e1))
                box = (left[0] - left[1], y1 - half, right[0] + right[1], y1 + width - half)
            else:
                low, high = ((y1, e1), (y2, e2)) if y1 <= y2 else ((y2, e2), (y1, e1))
                box = (x1 - half, low[0] - low[1], x1 + width - half, high[0] + high[1])
            if width > 0:
                wires.append((layer, box, shape))
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index


# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

def read_currents(path, library, dbu):
    rows, bad = [], []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                layer0, layer1 = fields[0], fields[3]
                if library.layers.get(layer0, {}).get("type") != "ROUTING" \
                        or library.layers.get(layer1, {}).get("type") != "ROUTING":
                    raise ValueError
                x0, y0, x1, y1 = (round(float(fields[position]) * dbu) for position in (1, 2, 4, 5))
                current = float(fields[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError
            except ValueError:
                bad.append(f"{path}:{number}: {line.strip()}")
                continue
            rows.append((layer0, x0, y0, layer1, x1, y1, current))
    return rows, bad


def outside(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def check_net(net, rows, library, layout, problems):
    dbu = layout.dbu
    reach = round(VIA_REACH_UM * dbu)
    worst = {}
    counts = defaultdict(int)
    unmatched = []
    over = defaultdict(int)
    pin_hosts = {}
    through_pins = 0

    def hosts(layer, x, y, cell_pins):
        found = {id(item): item for item in layout.carriers[net, layer].near(x, y)}
        if not cell_pins:
            return found
        for cell_pin in layout.pins[net, layer].near(x, y):
            key = id(cell_pin)
            if key not in pin_hosts:
                pin_hosts[key] = [item for box in cell_pin["boxes"]
                                  for item in layout.carriers[net, layer].overlapping(box)]
            for item in pin_hosts[key]:
                found[id(item)] = item
        return found

    def keep(layer, kind, ratio, entry):
        counts[layer] += 1
        if ratio > 1.0:
            over[layer] += 1
        if layer not in worst or ratio > worst[layer][1]:
            worst[layer] = (kind, ratio, entry)

    groups = UnionFind()
    group_rows = defaultdict(list)
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, current = row
        if layer0 == layer1:
            # A wire row lies on one drawn wire or macro pin of the net. The
            # mesh also puts nodes on the cells' supply pins, and an end there
            # counts as on the rail that the pin touches. The widest shape
            # that holds both ends gives the width, which the merged metal
            # can only exceed.
            limit = library.layers[layer0]["limit"]
            if limit is None:
                problems.append(f"{net}: no DCCURRENTDENSITY for {layer0}")
                continue
            if (x0, y0) == (x1, y1):
                unmatched.append(row)
                continue
            first, second = hosts(layer0, x0, y0, False), hosts(layer0, x1, y1, False)
            common = [first[key] for key in first.keys() & second.keys()]
            if not common:
                first, second = hosts(layer0, x0, y0, True), hosts(layer0, x1, y1, True)
                common = [first[key] for key in first.keys() & second.keys()]
                if not common:
                    unmatched.append(row)
                    continue
                through_pins += 1
            carrier = max(common, key=lambda item: item["width"])
            width_um = carrier["width"] / dbu
            allowed = limit * 1e-3 * width_um
            keep(layer0, "wire", current / allowed, {
                "place": ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu), "current": current,
                "limit": allowed, "size": f"{width_um:.2f} um", "what": carrier["what"]})
            continue

        order = library.order
        if order.index(layer0) > order.index(layer1):
            layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
        between = order[order.index(layer0) + 1:order.index(layer1)]
        cuts = [name for name in between if library.layers[name]["type"] == "CUT"]
        routing_between = [name for name in between if library.layers[name]["type"] == "ROUTING"]
        if len(cuts) != 1 or routing_between:
            problems.append(f"{net}: a via row joins {layer0} and {layer1}, which are not neighbours")
            continue
        cut = cuts[0]
        candidates = {id(via): via for via in layout.vias[net, cut].near(x0, y0, reach)}
        above = {id(via) for via in layout.vias[net, cut].near(x1, y1, reach)}
        matched = [via for key, via in candidates.items() if key in above
                   and via["bottom"] == layer0 and via["top"] == layer1]
        if not matched:
            unmatched.append(row)
            continue
        distances = [outside(via["box"], x0, y0) + outside(via["box"], x1, y1) for via in matched]
        matched = [via for via, distance in zip(matched, distances) if distance == min(distances)]
        for via in matched[1:]:
            groups.union(id(matched[0]), id(via))
        group_rows[id(matched[0])].append(current)

    # The rows of one array are summed and shared out evenly over its cuts,
    # and arrays that tie for a row are taken together. The kit gives its
    # cut limits per cut, as its process specification does.
    members = defaultdict(list)
    for (key_net, cut), vias in layout.via_list.items():
        if key_net != net:
            continue
        for via in vias:
            members[cut, groups.find(id(via))].append(via)
    totals = defaultdict(float)
    for key, currents in group_rows.items():
        totals[groups.find(key)] += sum(currents)
    idle = defaultdict(int)
    for (cut, root), vias in members.items():
        if root not in totals:
            idle[cut] += len(vias)
            continue
        limit = library.layers[cut]["limit"]
        if limit is None:
            problems.append(f"{net}: no DCCURRENTDENSITY for {cut}")
            continue
        cut_count = sum(via["cuts"] for via in vias)
        per_cut = totals[root] / cut_count
        allowed = limit * 1e-3
        centre = vias[0]["centre"]
        keep(cut, "via", per_cut / allowed, {
            "place": (centre[0] / dbu, centre[1] / dbu), "current": per_cut, "limit": allowed,
            "size": f"{cut_count} cuts" + (f" in {len(vias)} arrays" if len(vias) > 1 else ""),
            "what": f"{vias[0]['bottom']} to {vias[0]['top']}"})

    if unmatched:
        problems.append(f"{net}: {len(unmatched)} current rows match no drawn shape or via of the net")
        for layer0, x0, y0, layer1, x1, y1, current in unmatched[:EXAMPLES]:
            problems.append(f"{net}:   {layer0} ({x0 / dbu:.3f}, {y0 / dbu:.3f}) to {layer1} "
                            f"({x1 / dbu:.3f}, {y1 / dbu:.3f}), {current:.3e} A")
    return worst, counts, over, idle, through_pins


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def check_run(run, def_file):
    if not (run / "report.json").is_file():
        raise CheckError(f"{run} holds no report.json, so the sign-off run is missing or unfinished")
    inputs = json.loads((run / "report.json").read_text()).get("inputs", {})
    layouts = {digest for name, digest in inputs.items() if name.endswith(".def")}
    if not layouts:
        raise CheckError(f"{run}/report.json names no DEF, so its layout is unknown")
    if hashlib.sha256(Path(def_file).read_bytes()).hexdigest() not in layouts:
        raise CheckError(f"{def_file} is not the layout of {run}")


def main():
    parser = argparse.ArgumentParser(description="Supply grid current density against the technology LEF")
    parser.add_argument("--run", required=True, help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--report", help="copy of the report")
    args = parser.parse_args()

    lines, notes, problems, failures = [], [], [], []
    try:
        run = Path(args.run)
        check_run(run, args.def_file)
        library = Library()
        for lef in args.lef:
            read_lef(lef, library)
        layout = read_def(args.def_file, library)

        # Worst item of each layer and net
        lines.append(f"current density of the supply grid, {run}/ir against {args.lef[0]}")
        lines.append(f"layout {args.def_file}")
        lines.append("")
        lines.append(f"{'net':<5} {'layer':<10} {'kind':<5} {'items':>7}  {'worst':>6}  "
                     f"{'place (um)':<22} {'current':>10} {'limit':>10}  {'on':<18} result")
        for net in sorted(layout.nets):
            path = run / "ir" / f"{net}.current.csv"
            if not path.is_file():
                problems.append(f"{net}: {path} is missing")
                continue
            rows, bad = read_currents(path, library, layout.dbu)
            if bad:
                problems.append(f"{net}: {len(bad)} lines of {path} could not be read")
                problems.extend(f"{net}:   {line}" for line in bad[:EXAMPLES])
            if not rows:
                problems.append(f"{net}: {path} holds no currents")
                continue
            worst, counts, over, idle, through_pins = check_net(net, rows, library, layout, problems)
            notes.append(f"{net}: {len(rows)} rows, {through_pins} wire rows with an end in a standard cell's "
                         f"supply pin, taken on the grid wire that the pin touches")
            for layer in sorted(worst, key=library.order.index):
                kind, ratio, entry = worst[layer]
                result = "PASS" if ratio <= 1.0 else "FAIL"
                place = f"({entry['place'][0]:.3f}, {entry['place'][1]:.3f})"
                lines.append(f"{net:<5} {layer:<10} {kind:<5} {counts[layer]:>7}  {ratio:>6.3f}  {place:<22} "
                             f"{entry['current'] * 1e6:>7.2f} uA {entry['limit'] * 1e6:>7.1f} uA  "
                             f"{entry['size']:<18} {result}")
                if result == "FAIL":
                    failures.append(f"FAIL {net} {layer}: {over[layer]} of {counts[layer]} over the limit, worst "
                                    f"{entry['current'] * 1e6:.2f} uA at {place} on {entry['size']} "
                                    f"({entry['what']}), limit {entry['limit'] * 1e6:.1f} uA")
            for cut, number in sorted(idle.items()):
                problems.append(f"{net}: {number} {cut} vias match no current row")
    except (CheckError, OSError, ValueError, IndexError, KeyError, TypeError, ZeroDivisionError) as error:
        problems.append(f"{type(error).__name__}: {error}" if not isinstance(error, CheckError) else str(error))

    # Verdict
    lines.append("")
    lines.extend(notes)
    lines.extend(failures)
    lines.extend(f"ERROR {problem}" for problem in problems)
    lines.append("CURRENT DENSITY " + ("FAIL" if failures or problems else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failures or problems else 0


if __name__ == "__main__":
    sys.exit(main())
