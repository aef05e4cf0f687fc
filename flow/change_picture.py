# ------------------------------------------------------------------------------
# change_picture.py : changed nets and spare islands, drawn by KLayout
# ------------------------------------------------------------------------------
#
# klayout -zz -r flow/change_picture.py -rd def_file=F.def -rd lefs="A.lef B.lef"
#         -rd nets=F.nets -rd changes=LIST.tsv -rd out=F.png [-rd out2=ZOOM.png]
#         -rd width=PIXELS

import collections
import math
import re
import sys

import pya

params = dict(globals())


# KLayout ends with status 0 on sys.exit with a message, so the message goes
# to stderr and the status is given as a number.
def fail(message):
    print(f"change_picture: {message}", file=sys.stderr)
    sys.exit(1)


for key in ("def_file", "lefs", "nets", "changes", "out"):
    if not params.get(key):
        fail(f"no value for -rd {key}")

def_file = params["def_file"]
lef_files = params["lefs"].split()
nets_file = params["nets"]
changes_file = params["changes"]
out_file = params["out"]
zoom_file = params.get("out2") or None
width_px = int(params.get("width") or 1500)

# ------------------------------------------------------------------------------
# Colours and sizes
# ------------------------------------------------------------------------------

NET_COLOURS = [
    0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x00a0c0, 0xf032e6,
    0x469990, 0x9a6324, 0x800000, 0x808000, 0x000075, 0x8fbf00, 0xd4a000,
    0x707070, 0x000000, 0xff6f91, 0x6a5acd, 0x2f4f4f, 0xb8860b,
]

ISLAND_FILL = 0xdadada
ISLAND_FRAME = 0xb0b0b0
USED_FILL = 0x303030
MACRO_FILL = 0xdde3ee
MACRO_FRAME = 0x1a2a4a
MARKER_COLOUR = 0xc00000
OUTLINE_COLOUR = 0x000000
TEXT_COLOUR = "#000000"

# Sizes on the picture, in pixels
WIRE_PX = 3
VIA_PX = 5
MARKER_PX = 14
TEXT_PX = 13
TITLE_PX = 17
TAG_PX = 11

# Average width of a character of KLayout's scalable font, in text heights
CHAR_WIDTH = 0.9

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

masters = {}
pin_boxes = collections.defaultdict(dict)
routing_layers = []
layer_width = {}
via_layers = {}

for path in lef_files:
    with open(path) as handle:
        text = handle.read()

    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING\s*;", body):
            routing_layers.append(name)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            layer_width[name] = float(width.group(1)) if width else 0.0

    for name, body in re.findall(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        via_layers[name] = re.findall(r"LAYER\s+(\S+)\s*;", body)

    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([^;]+);", body)
        if size:
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split() if kind else [])
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)
            if rect:
                pin_boxes[name][pin] = pya.DBox(*(float(value) for value in rect.groups()))

if not routing_layers:
    fail("no routing layers in the LEF files")

# ------------------------------------------------------------------------------
# Nets and change list
# ------------------------------------------------------------------------------

with open(nets_file) as handle:
    net_names = [line.strip() for line in handle if line.strip()]
if not net_names:
    fail(f"no nets in {nets_file}")

# island, cell, pin, net left, net joined
changes = []
with open(changes_file) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 5:
            fail(f"{changes_file}:{number}: expected 5 columns, found {len(fields)}")
        island, cell, pin, _, _ = fields
        changes.append((island, cell.replace("\\", ""), pin))
if not changes:
    fail(f"no changes in {changes_file}")

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

design = "design"
dbu = 1000.0
die = None
components = {}
net_text = {}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
wanted = {name.replace("\\", "") for name in net_names}
section = None
current = None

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
            elif re.match(r"VIAS\s+\d+\s*;", stripped):
                section = "VIAS"
            else:
                match = re.match(r"(COMPONENTS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        if section == "VIAS":
            if stripped.startswith("- "):
                via = stripped.split()[1]
                via_layers[via] = []
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", stripped)
            via_layers[via] += layers.groups() if layers else re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", stripped)

        elif section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\S+)", stripped)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)

        elif section == "NETS":
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    net_text[current] = []
            if current:
                net_text[current].append(stripped)
            if stripped.endswith(";"):
                current = None

if die is None or not components:
    fail(f"no die area or no components in {def_file}")

# ------------------------------------------------------------------------------
# Wiring of the changed nets
# ------------------------------------------------------------------------------


def other_layer(via, layer):
    layers = [name for name in via_layers[via] if name in routing_layers]
    if layer in layers and len(layers) == 2:
        return layers[1 - layers.index(layer)]
    return layer


def read_wiring(name, text):
    tokens = re.sub(r"([()])", r" \1 ", text).split()
    segments, vias, patches = [], [], []
    routed = False
    layer = point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            routed = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routed:
                layer, point = tokens[index + 2], None
                index += 3
            elif keyword == "SHAPE":
                routed = True
                index += 3
            else:
                index += 2
            continue
        if not routed or token == ";":
            index += 1
            continue

        if token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0]) / dbu
            y = point[1] if values[1] == "*" else int(values[1]) / dbu
            if point is not None:
                segments.append((layer, point, (x, y)))
            point = (x, y)
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            point = (int(values[0]) / dbu, int(values[1]) / dbu)
            index = close + 1
        elif token == "RECT":
            values = [int(v) / dbu for v in tokens[index + 2:index + 6]]
            patches.append((layer, pya.DBox(point[0] + values[0], point[1] + values[1],
                                            point[0] + values[2], point[1] + values[3])))
            index += 7
        elif token in via_layers:
            vias.append((token, point))
            layer = other_layer(token, layer)
            index += 1
        else:
            fail(f"net {name}: cannot read '{token}' in its wiring")
    return segments, vias, patches


# A net that the change leaves with a single pin, such as a tie cell's
# output, has nothing to route, so only a net of two pins or more must
# carry wiring.
wiring = {}
single = []
for name in net_names:
    key = name.replace("\\", "")
    if key not in net_text:
        fail(f"net {name} of {nets_file} is not in {def_file}")
    text = " ".join(net_text[key])
    pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", re.split(r"\s[+;]", text, maxsplit=1)[0])
    segments, vias, patches = read_wiring(name, text)
    if not segments and not vias:
        if len(pins) > 1:
            fail(f"net {name} has {len(pins)} pins and no wiring in {def_file}")
        single.append(name)
    lengths = collections.Counter()
    for layer, start, end in segments:
        lengths[layer] += math.hypot(end[0] - start[0], end[1] - start[1])
    wiring[name] = (segments, vias, patches, lengths)

used_layers = [layer for layer in routing_layers if any(wiring[name][3][layer] > 0 for name in net_names)]
print(f"change_picture: {'net':32s}" + "".join(f"{layer:>10s}" for layer in used_layers) + f"{'total':>10s}{'vias':>6s}")
for name in net_names:
    segments, vias, patches, lengths = wiring[name]
    print(f"change_picture: {name:32s}" + "".join(f"{lengths[layer]:10.1f}" for layer in used_layers)
          + f"{sum(lengths.values()):10.1f}{len(vias):6d}" + ("  one pin, no wiring" if name in single else ""))

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The DEF orientations as KLayout transformations
ORIENTS = {
    "N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FE": pya.DTrans.M45, "FW": pya.DTrans.M135,
}


def placement(name):
    master, x, y, orient = components[name]
    if master not in masters:
        fail(f"no LEF for {master} ({name})")
    width, height = masters[master][:2]
    turn = pya.DTrans(ORIENTS[orient], pya.DVector())
    outline = turn * pya.DBox(0, 0, width, height)
    return pya.DTrans(pya.DVector(x - outline.left, y - outline.bottom)) * turn


def cell_box(name):
    master = components[name][0]
    width, height = masters[master][:2]
    return placement(name) * pya.DBox(0, 0, width, height)


islands = collections.defaultdict(list)
for name, (master, _, _, _) in components.items():
    if name.startswith("spare_"):
        match = re.match(r"spare_(.+)_" + re.escape(master) + r"_\d+$", name)
        if not match:
            fail(f"spare cell {name} is not named spare_<island>_{master}_<n>")
        islands[match.group(1)].append(name)

used = collections.defaultdict(set)
listed = {}
for island, cell, pin in changes:
    if cell not in components:
        fail(f"cell {cell} of {changes_file} is not in {def_file}")
    if island != "-":
        if cell not in islands.get(island, []):
            fail(f"cell {cell} of {changes_file} is not a spare cell of island {island}")
        used[island].add(cell)
    else:
        listed.setdefault(cell, []).append(pin)

macros = sorted(name for name, (master, _, _, _) in components.items()
                if master in masters and masters[master][2][:1] == ["BLOCK"])


# Cells are labelled without the generate and wrapper levels of hierarchy,
# and the listed cells by their last level, without the suffix that
# synthesis adds to registers.
def levels(name):
    return [level for level in name.split(".") if not level.startswith("g_") and level != "u_macro"]


def short_name(name):
    short = levels(name)[-1].split("$")[0]
    return short[2:] if short.startswith("u_") else short


def macro_name(name):
    return ".".join(levels(name))


markers = []
for cell, pins in listed.items():
    master = components[cell][0]
    if masters[master][2][:1] == ["BLOCK"]:
        for pin in pins:
            if pin not in pin_boxes[master]:
                fail(f"no pin {pin} on {master} ({cell})")
            centre = (placement(cell) * pin_boxes[master][pin]).center()
            markers.append((centre, f"{short_name(cell)} {pin}"))
    else:
        markers.append((cell_box(cell).center(), f"{short_name(cell)} {'/'.join(pins)}"))

print(f"change_picture: {len(islands)} spare islands, {sum(len(cells) for cells in used.values())} spare cells used "
      f"in {len(used)}, {len(markers)} other pins")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------


def wiring_box():
    box = pya.DBox()
    for segments, vias, patches, _ in wiring.values():
        for _, start, end in segments:
            box += pya.DPoint(*start)
            box += pya.DPoint(*end)
        for _, at in vias:
            box += pya.DPoint(*at)
    return box


def draw(area, path, title):
    scale = area.width() * 1.04 / width_px
    pad = area.width() * 0.02
    view = pya.LayoutView()
    view_index = view.create_layout(False)
    layout = view.cellview(view_index).layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    view.select_cell(top.cell_index(), view_index)
    inside = pya.Region(pya.DPolygon(area).to_itype(layout.dbu))
    numbers = [0]

    def add_layer(fill, frame=None, hollow=False, line=1):
        numbers[0] += 1
        index = layout.layer(numbers[0], 0)
        props = pya.LayerPropertiesNode()
        props.source = f"{numbers[0]}/0@{view_index + 1}"
        props.fill_color = fill
        props.frame_color = fill if frame is None else frame
        props.dither_pattern = 1 if hollow else 0
        props.width = line
        view.insert_layer(view.end_layers(), props)
        return top.shapes(index)

    def add_text(shapes, text, x, y, pixels, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignBottom):
        label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
        label.size = pixels * scale
        label.halign = halign
        label.valign = valign
        shapes.insert(label)

    # Shapes in the drawing are cut at its edge, clear of the legend.
    def add_clipped(shapes, shape):
        polygon = pya.DPolygon(shape) if isinstance(shape, pya.DBox) else shape.polygon()
        shapes.insert(pya.Region(polygon.to_itype(layout.dbu)) & inside)

    # Later layers are painted over earlier ones.
    outline_layer = add_layer(OUTLINE_COLOUR, hollow=True)
    island_layer = add_layer(ISLAND_FILL, ISLAND_FRAME)
    used_layer = add_layer(USED_FILL)
    macro_layer = add_layer(MACRO_FILL, MACRO_FRAME, line=2)
    net_layers = [add_layer(NET_COLOURS[number % len(NET_COLOURS)]) for number in range(len(net_names))]
    used_frame_layer = add_layer(USED_FILL, hollow=True)
    marker_layer = add_layer(MARKER_COLOUR, hollow=True, line=2)

    # KLayout marks each text origin with a dot in its layer's colour, so
    # the text layer is white and the texts take their colour from the view.
    text_layer = add_layer(0xffffff)

    # ------------------------------------------------------------------------
    # Macros and spare islands
    # ------------------------------------------------------------------------

    add_clipped(outline_layer, die)
    for name in macros:
        box = cell_box(name)
        add_clipped(macro_layer, box)
        seen = box & area
        if not seen.empty():
            label = macro_name(name)
            size = min(TITLE_PX, seen.width() / scale / len(label) / 0.85)
            add_text(text_layer, label, seen.center().x, seen.center().y, size,
                     pya.HAlign.HAlignCenter, pya.VAlign.VAlignCenter)

    taken = []

    # Labels that would overlap move down a line at a time.
    def free_spot(x, y, text, pixels):
        width = len(text) * pixels * CHAR_WIDTH * scale
        height = pixels * 1.3 * scale
        for _ in range(20):
            box = pya.DBox(x, y, x + width, y + height)
            if not any(box.overlaps(other) for other in taken):
                break
            y -= height
        taken.append(box)
        return y

    island_boxes = {}
    for island, cells in sorted(islands.items()):
        box = pya.DBox()
        for name in cells:
            cell = cell_box(name)
            box += cell
            if name in used[island]:
                add_clipped(used_layer, cell)
                add_clipped(used_frame_layer, cell)
            else:
                add_clipped(island_layer, cell)
        island_boxes[island] = box

    # ------------------------------------------------------------------------
    # Wiring and the other pins
    # ------------------------------------------------------------------------

    for number, name in enumerate(net_names):
        segments, vias, patches, _ = wiring[name]
        shapes = net_layers[number]
        for layer, start, end in segments:
            width = max(layer_width.get(layer, 0.0), WIRE_PX * scale)
            add_clipped(shapes, pya.DPath([pya.DPoint(*start), pya.DPoint(*end)], width, width / 2, width / 2))
        for _, box in patches:
            add_clipped(shapes, box)
        half = VIA_PX * scale / 2
        for _, at in vias:
            add_clipped(shapes, pya.DBox(at[0] - half, at[1] - half, at[0] + half, at[1] + half))

    half = MARKER_PX * scale / 2
    for centre, _ in markers:
        box = pya.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        add_clipped(marker_layer, box)
        taken.append(box)

    # ------------------------------------------------------------------------
    # Labels
    # ------------------------------------------------------------------------

    # A label that would run past the right edge goes to the left of its
    # marker or island instead.
    labels = [(centre.x - half, centre.x + half, centre.y, label, TEXT_PX) for centre, label in markers]
    for island in sorted(island_boxes, key=lambda island: island not in used):
        box = island_boxes[island]
        if (box & area).empty():
            continue
        labels.append((box.left, box.right, box.top, island, TEXT_PX if island in used else TAG_PX))
    for left, right, y, label, pixels in labels:
        x = right + 3 * scale
        if x + len(label) * pixels * CHAR_WIDTH * scale > area.right:
            x = left - 3 * scale - len(label) * pixels * CHAR_WIDTH * scale
        y = free_spot(x, y, label, pixels)
        if area.contains(pya.DPoint(x, y)):
            add_text(text_layer, label, x, y, pixels)

    # ------------------------------------------------------------------------
    # Title and legend
    # ------------------------------------------------------------------------

    add_text(text_layer, title, area.left, area.top + pad, TITLE_PX)

    line_step = TEXT_PX * 1.6 * scale
    swatch = TEXT_PX * scale
    char = TEXT_PX * 0.8 * scale
    name_width = (max(len(name) for name in net_names) + 2) * char
    number_width = 6.5 * char
    columns = used_layers + ["total", "vias"]
    block_width = 2 * swatch + name_width + number_width * len(columns) + 3 * char
    blocks = 2 if 2 * block_width <= area.width() else 1
    rows = (len(net_names) + blocks - 1) // blocks
    legend_top = area.bottom - pad - line_step

    for block in range(blocks):
        left = area.left + block * block_width
        y = legend_top
        add_text(text_layer, "net", left + 2 * swatch, y, TEXT_PX)
        for column, heading in enumerate(columns, 1):
            add_text(text_layer, heading, left + 2 * swatch + name_width + column * number_width, y, TEXT_PX,
                     pya.HAlign.HAlignRight)
        for number in range(block * rows, min(len(net_names), (block + 1) * rows)):
            name = net_names[number]
            _, vias, _, lengths = wiring[name]
            y -= line_step
            net_layers[number].insert(pya.DBox(left, y, left + swatch, y + swatch))
            add_text(text_layer, name, left + 2 * swatch, y, TEXT_PX)
            values = [f"{lengths[layer]:.1f}" if lengths[layer] else "-" for layer in used_layers]
            values += [f"{sum(lengths.values()):.1f}" if lengths else "-", str(len(vias))]
            for column, value in enumerate(values, 1):
                add_text(text_layer, value, left + 2 * swatch + name_width + column * number_width, y, TEXT_PX,
                         pya.HAlign.HAlignRight)

    widths = sorted({layer_width[layer] for layer in used_layers})
    true_width = f"{widths[0]:g} um" if len(widths) == 1 else f"{widths[0]:g} to {widths[-1]:g} um"
    notes = [
        "Lengths in um along the centre line of the wires, per routing layer.",
        f"Wires are drawn {WIRE_PX} pixels ({WIRE_PX * scale:.2f} um) wide, wider than their true {true_width}, "
        f"and vias as squares of {VIA_PX} pixels.",
        "Dark cells are the spare cells that the change uses, tagged with their island. Light cells are the other "
        "spare cells.",
        "Red squares mark the other pins that the change list names.",
    ]
    if single:
        notes.append(f"The change leaves {' and '.join(single)} with one pin and no wiring.")
    y = legend_top - (rows + 1) * line_step
    for note in notes:
        add_text(text_layer, note, area.left, y, TEXT_PX)
        y -= line_step

    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", TEXT_COLOUR)
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")

    frame = pya.DBox(area.left - pad, y, area.right + pad, area.top + pad + 1.5 * line_step)
    height_px = round(width_px * frame.height() / frame.width())
    view.save_image_with_options(path, width_px, height_px, 0, 1, 0, frame, False)
    print(f"change_picture: {width_px} x {height_px} pixels, written to {path}")


draw(die, out_file, f"{design}: metal-only change, {len(net_names)} nets ({def_file.split('/')[-1]})")

if zoom_file:
    box = wiring_box()
    if box.empty():
        fail(f"no wiring to zoom on in {def_file}")
    for centre, _ in markers:
        box += centre
    margin = max(20.0, 0.05 * max(box.width(), box.height()))
    box = box.enlarged(margin, margin)
    if box.height() > 0.6 * box.width():
        box = box.enlarged((box.height() / 0.6 - box.width()) / 2, 0)
    draw(box, zoom_file, f"{design}: metal-only change, wiring of {len(net_names)} nets, "
         f"{box.left:.0f} to {box.right:.0f} um by {box.bottom:.0f} to {box.top:.0f} um")
