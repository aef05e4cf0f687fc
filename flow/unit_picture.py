# ------------------------------------------------------------------------------
# unit_picture.py : placed cells coloured by unit, drawn by KLayout
# ------------------------------------------------------------------------------
#
# klayout -zz -r flow/unit_picture.py -rd def_file=F.def -rd lefs="A.lef B.lef"
#         -rd out=F.png -rd width=PIXELS

import collections
import re
import sys

import pya

params = dict(globals())
def_file = params["def_file"]
lef_files = params["lefs"].split()
out_file = params["out"]
width_px = int(params.get("width", 2000))

# ------------------------------------------------------------------------------
# Classes and colours
# ------------------------------------------------------------------------------

# Units in data-flow order. A u_ prefix missing here stops the script, so a
# renamed or new unit never ends up grey.
UNITS = [
    ("u_rx_capture",   0xe6194b),
    ("u_rx_fifo",      0xf58231),
    ("u_descrambler",  0xd4b000),
    ("u_delineator",   0x8fbf00),
    ("u_destuffer",    0x3cb44b),
    ("u_header_align", 0x4363d8),
    ("u_crc_check",    0x20c0e0),
    ("u_ipv4_check",   0x911eb4),
    ("u_packet_out",   0x9a6324),
    ("u_key_stage",    0xf032e6),
    ("u_mbist",        0x2ad4a0),
    ("u_registers",    0x008080),
]
SMALL_UNIT = re.compile(r"u_\w+_(sync|clock_mux)$")

CLASSES = [
    ("spare",   0x000000, "spare cells"),
    ("small",   0x000075, "synchronizers and clock muxes"),
    ("clock",   0x303030, "clock tree"),
    ("buffer",  0x9a9a9a, "buffers: ports, repair, hold, fan-out"),
    ("logic",   0x5a3a3a, "logic not traced to a unit"),
    ("filler",  0xececec, "fill and antenna cells"),
]

MACRO_FILL = 0xdde3ee
MACRO_FRAME = 0x1a2a4a
PIN_COLOUR = 0xc00000
OUTLINE_COLOUR = 0x000000
TEXT_COLOUR = "#000000"

# Clock, scan and reset pins tie every unit together, so tracing skips them,
# and nets wider than this, which are enables and selects rather than data.
IGNORED_PINS = re.compile(r"CLK|^SC[DE]$|^RESET_B$|^SET_B$")
TRACE_FANOUT = 24


# KLayout ends with status 0 on sys.exit with a message, so the message goes
# to stderr and the status is given as a number.
def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


# ------------------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------------------

masters = {}
for path in lef_files:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        if size:
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split() if kind else [])

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

design = "design"
dbu = 1000.0
die = None
components = []
pins = []
regions = []
blockages = []
nets = []

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
section = None
net_open = False
pin_entry = None

with open(def_file) as handle:
    for line in handle:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [float(v) / dbu for v in re.findall(r"-?\d+", stripped)]
                die = pya.DBox(min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            else:
                match = re.match(r"(COMPONENTS|PINS|REGIONS|BLOCKAGES|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\S+)", stripped)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))

        elif section == "PINS":
            if stripped.startswith("-"):
                pin_entry = {"name": stripped.split()[1], "power": False, "at": None}
                pins.append(pin_entry)
            if "USE POWER" in stripped or "USE GROUND" in stripped:
                pin_entry["power"] = True
            match = re.search(r"(?:PLACED|FIXED)\s+" + POINT + r"\s+(\S+)", stripped)
            if match:
                pin_entry["at"] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu, match.group(3))

        elif section == "REGIONS":
            match = re.match(r"-\s+(\S+)\s+" + POINT + r"\s*" + POINT, stripped)
            if match:
                name = match.group(1)
                x1, y1, x2, y2 = (int(v) / dbu for v in match.groups()[1:])
                regions.append((name, pya.DBox(x1, y1, x2, y2)))

        elif section == "BLOCKAGES":
            match = re.search(r"PLACEMENT.*RECT\s+" + POINT + r"\s*" + POINT, stripped)
            if match:
                x1, y1, x2, y2 = (int(v) / dbu for v in match.groups())
                blockages.append(pya.DBox(x1, y1, x2, y2))

        elif section == "NETS":
            if stripped.startswith("- "):
                nets.append([])
                net_open = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if net_open:
                head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                    if inst != "PIN":
                        nets[-1].append((inst.replace("\\", ""), pin))
                if len(head) > 1:
                    net_open = False

if die is None or not components:
    fail(f"no die area or no components in {def_file}")

# ------------------------------------------------------------------------------
# Classify
# ------------------------------------------------------------------------------

unit_names = [name for name, _ in UNITS]
cell_class = {}
macros = set()
unknown = collections.Counter()

for name, master, x, y, orient in components:
    if master not in masters:
        fail(f"no LEF for {master} ({name})")
    kind = masters[master][2]
    prefix = name.split(".")[0] if name.startswith("u_") else None
    if kind and kind[0] == "BLOCK":
        macros.add(name)
    if prefix in unit_names:
        cell_class[name] = prefix
    elif prefix and SMALL_UNIT.match(prefix):
        cell_class[name] = "small"
    elif prefix:
        unknown[prefix] += 1
    elif name.startswith("spare_"):
        cell_class[name] = "spare"
    elif "SPACER" in kind or "ANTENNACELL" in kind or "WELLTAP" in kind:
        cell_class[name] = "filler"
    elif name.startswith(("clkbuf", "clkload", "clkinv", "cts")):
        cell_class[name] = "clock"
    elif name.startswith("_"):
        cell_class[name] = "logic"
    elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
        cell_class[name] = "buffer"
    else:
        cell_class[name] = "logic"

if unknown:
    listed = ", ".join(f"{prefix} ({count})" for prefix, count in unknown.most_common())
    fail(f"instance prefixes with no unit colour: {listed}")

# ------------------------------------------------------------------------------
# Trace logic to units
# ------------------------------------------------------------------------------

# Flat synthesis names only registers and macros by unit. Every other logic
# cell takes the unit that most of its nearest named neighbours belong to,
# ring by ring outward from the named cells. Buffers carry the trace on but
# stay grey.
links = []
for connections in nets:
    members = [inst for inst, pin in connections
               if not IGNORED_PINS.search(pin) and cell_class.get(inst) not in (None, "clock", "filler", "small", "spare")]
    if 1 < len(members) <= TRACE_FANOUT:
        links.append(members)

unit_of = {name: cls for name, cls in cell_class.items() if cls in unit_names}
while True:
    votes = collections.defaultdict(collections.Counter)
    for members in links:
        known = collections.Counter(unit_of[inst] for inst in members if inst in unit_of)
        if not known:
            continue
        for inst in members:
            if inst not in unit_of:
                votes[inst].update(known)
    if not votes:
        break
    for inst, count in votes.items():
        unit_of[inst] = max(sorted(count), key=lambda unit: count[unit])

named_count = collections.Counter(cls for cls in cell_class.values())
traced_count = collections.Counter()
for name, cls in cell_class.items():
    if cls == "logic" and name in unit_of:
        cell_class[name] = unit_of[name] + ".traced"
        traced_count[unit_of[name]] += 1

for unit in unit_names:
    print(f"unit_picture: {unit:16s} {named_count[unit]:6d} named {traced_count[unit]:6d} traced")
for key, _, label in CLASSES:
    count = sum(1 for cls in cell_class.values() if cls == key)
    print(f"unit_picture: {key:16s} {count:6d} ({label})")

# ------------------------------------------------------------------------------
# Layout of the picture
# ------------------------------------------------------------------------------

view = pya.LayoutView()
view_index = view.create_layout(False)
layout = view.cellview(view_index).layout()
layout.dbu = 0.001
top = layout.create_cell(design)
view.select_cell(top.cell_index(), view_index)
layer_number = 0


def add_layer(fill, frame=None, hollow=False, line=1, dashed=False):
    global layer_number
    layer_number += 1
    index = layout.layer(layer_number, 0)
    props = pya.LayerPropertiesNode()
    props.source = f"{layer_number}/0@{view_index + 1}"
    props.fill_color = fill
    props.frame_color = fill if frame is None else frame
    props.dither_pattern = 1 if hollow else 0
    props.width = line
    props.line_style = 3 if dashed else 0
    view.insert_layer(view.end_layers(), props)
    return top.shapes(index)


def add_text(shapes, text, x, y, size, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignBottom):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


cell_layers = {key: add_layer(colour) for key, colour, _ in CLASSES}
for unit, colour in UNITS:
    cell_layers[unit + ".traced"] = add_layer(tint(colour, 0.55))
    cell_layers[unit] = add_layer(colour)
macro_layer = add_layer(MACRO_FILL, MACRO_FRAME, line=2)
outline_layer = add_layer(OUTLINE_COLOUR, hollow=True, line=1)
dashed_layer = add_layer(OUTLINE_COLOUR, hollow=True, line=2, dashed=True)
pin_layer = add_layer(PIN_COLOUR)
text_layer = add_layer(OUTLINE_COLOUR)

# ------------------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------------------

for name, master, x, y, orient in components:
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if name in macros:
        macro_layer.insert(box)
        size = min(16.0, box.width() / len(name))
        add_text(text_layer, name, box.center().x, box.center().y, size,
                 pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)
    else:
        cell_layers[cell_class[name]].insert(box)

outline_layer.insert(die)
for name, box in regions:
    dashed_layer.insert(box)
    add_text(text_layer, name, box.center().x, box.top + 3, 12, pya.HAlign.HAlignCenter)
for box in blockages:
    dashed_layer.insert(box)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins are drawn 12 um deep so that they show at this scale, and named by
# bus, in runs of neighbouring pins along each edge.
text_size = 14.0
char_width = 0.9 * text_size
line_step = 1.35 * text_size
pin_depth = 12.0
edges = collections.defaultdict(list)
for pin in pins:
    if pin["power"] or pin["at"] is None:
        continue
    x, y, _ = pin["at"]
    distance = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distance, key=distance.get)
    base = re.match(r"([^\[]+)(?:\[(\d+)\])?", pin["name"])
    along = y if edge in ("west", "east") else x
    edges[edge].append((along, base.group(1), int(base.group(2)) if base.group(2) else None))
    if edge == "west":
        box = pya.DBox(die.left, y - 0.5, die.left + pin_depth, y + 0.5)
    elif edge == "east":
        box = pya.DBox(die.right - pin_depth, y - 0.5, die.right, y + 0.5)
    elif edge == "south":
        box = pya.DBox(x - 0.5, die.bottom, x + 0.5, die.bottom + pin_depth)
    else:
        box = pya.DBox(x - 0.5, die.top - pin_depth, x + 0.5, die.top)
    pin_layer.insert(box)


def bus_label(name, bits):
    bits = [bit for bit in bits if bit is not None]
    if not bits:
        return name
    return f"{name}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{name}[{bits[0]}]"


margin_x = 20.0
margin_rows = {"north": 0, "south": 0}
for edge, entries in edges.items():
    entries.sort()

    if edge in ("west", "east"):
        runs = []
        for along, name, bit in entries:
            if runs and runs[-1]["name"] == name:
                runs[-1]["at"].append(along)
                runs[-1]["bits"].append(bit)
            else:
                runs.append({"name": name, "at": [along], "bits": [bit]})
        wanted = [sum(run["at"]) / len(run["at"]) for run in runs]
        placed = []
        for value in wanted:
            placed.append(value if not placed else max(value, placed[-1] + line_step))
        shift = (sum(wanted) - sum(placed)) / len(placed)
        sign = -1 if edge == "west" else 1
        edge_x = die.left if edge == "west" else die.right
        align = pya.HAlign.HAlignRight if edge == "west" else pya.HAlign.HAlignLeft
        for run, target, value in zip(runs, wanted, placed):
            label = bus_label(run["name"], run["bits"])
            pin_layer.insert(pya.DPath([pya.DPoint(edge_x + sign * 2, target),
                                        pya.DPoint(edge_x + sign * 30, value + shift)], 0.8))
            add_text(text_layer, label, edge_x + sign * 34, value + shift, text_size, align, pya.VAlign.VAlignCenter)
            margin_x = max(margin_x, 40 + char_width * len(label))
        continue

    # Pins along the north and south edges are not ordered, so they are
    # named once per bus and wrapped into lines.
    buses = collections.OrderedDict()
    for along, name, bit in entries:
        buses.setdefault(name, []).append(bit)
    rows = [""]
    for word in (bus_label(name, bits) for name, bits in buses.items()):
        if rows[-1] and len(rows[-1]) + len(word) > 60:
            rows.append("")
        rows[-1] += ("  " if rows[-1] else "") + word
    centre = sum(entry[0] for entry in entries) / len(entries)
    for number, row in enumerate(rows):
        if edge == "north":
            add_text(text_layer, row, centre, die.top + 8 + line_step * (len(rows) - 1 - number),
                     text_size, pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom)
        else:
            add_text(text_layer, row, centre, die.bottom - 8 - line_step * number,
                     text_size, pya.HAlign.HAlignCenter, pya.VAlign.VAlignTop)
    margin_rows[edge] = len(rows)

# ------------------------------------------------------------------------------
# Title and legend
# ------------------------------------------------------------------------------

title_y = die.top + 12 + line_step * margin_rows["north"]
add_text(text_layer, f"{design}: cells by unit ({def_file.split('/')[-1]})", die.left, title_y, 18)

columns = 4
swatch = 16.0
row_step = swatch + 10
legend_left = die.left - margin_x
legend_top = die.bottom - 24 - line_step * margin_rows["south"]
column_width = (die.width() + 2 * margin_x) / columns
entries = [(cell_layers[unit], cell_layers[unit + ".traced"],
            f"{unit}  {named_count[unit]} / {traced_count[unit]}") for unit in unit_names]
for key, _, label in CLASSES:
    count = sum(1 for cls in cell_class.values() if cls == key)
    entries.append((cell_layers[key], None, f"{label}  {count}"))
entries.append((macro_layer, None, "SRAM macros"))
entries.append((pin_layer, None, "pins, drawn 12 um deep"))
entries.append((dashed_layer, None, "placement regions and blockages"))

rows = (len(entries) + columns - 1) // columns
for number, (solid, pale, label) in enumerate(entries):
    column, row = divmod(number, rows)
    x = legend_left + column * column_width
    y = legend_top - row * row_step
    solid.insert(pya.DBox(x, y - swatch, x + swatch, y))
    x += swatch + 4
    if pale is not None:
        pale.insert(pya.DBox(x, y - swatch, x + swatch, y))
        x += swatch + 4
    add_text(text_layer, label, x + 4, y - swatch / 2, text_size, pya.HAlign.HAlignLeft, pya.VAlign.VAlignCenter)

note_y = legend_top - rows * row_step - 4
add_text(text_layer, "Strong colour: cells named by the unit (registers, SRAMs).  Pale: logic traced to the unit "
         "through its nets.  Counts: named / traced.", legend_left, note_y, text_size,
         pya.HAlign.HAlignLeft, pya.VAlign.VAlignTop)

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", TEXT_COLOUR)
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")

frame = pya.DBox(die.left - margin_x - 10, note_y - line_step - 10, die.right + margin_x + 10, title_y + 30)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(out_file, width_px, height_px, 0, 1, 0, frame, False)
print(f"unit_picture: {width_px} x {height_px} pixels, written to {out_file}")
