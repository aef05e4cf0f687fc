# ------------------------------------------------------------------------------
# eco_picture.py : cells an ECO added, drawn by KLayout
# ------------------------------------------------------------------------------
#
# klayout -zz -r flow/eco_picture.py -rd start_def=A.def -rd final_def=B.def
#         -rd lefs="A.lef B.lef" -rd out=F.png -rd width=PIXELS

import re
import sys

import pya

start_def = globals().get("start_def")
final_def = globals().get("final_def")
lef_files = globals().get("lefs", "").split()
out_file = globals().get("out")
width_px = int(globals().get("width", "1600"))

RELEASE = 0xc8c8c8
ADDED = 0xd62728
MACRO = 0x9ab0c8
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


if not (start_def and final_def and lef_files and out_file):
    fail("start_def, final_def, lefs and out are needed")

# LEF sizes
sizes = {}
for path in lef_files:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))


def components(path):
    found = {}
    dbu = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    if dbu is None or not found:
        fail(f"no components in {path}")
    return found


start = components(start_def)
final = components(final_def)
added = [name for name in final if name not in start and not FILL.match(final[name][0])]
if not added:
    fail("the ECO added no cells")


def box(entry):
    master, x, y, orient = entry
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# Window round the added cells
window = pya.DBox()
for name in added:
    window += box(final[name])
window = window.enlarged(40, 40)

view = pya.LayoutView()
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
view.select_cell(top.cell_index(), index)


def layer(number, colour):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    return top.shapes(layout.layer(number, 0))


release_shapes = layer(1, RELEASE)
macro_shapes = layer(2, MACRO)
added_shapes = layer(3, ADDED)
text_shapes = layer(4, 0x000000)

for name, entry in final.items():
    if FILL.match(entry[0]):
        continue
    shape = box(entry)
    if not shape.overlaps(window):
        continue
    if name in added:
        added_shapes.insert(shape)
    elif entry[0] in sizes and entry[0].startswith("RM_"):
        macro_shapes.insert(shape)
    else:
        release_shapes.insert(shape)

label = pya.DText(f"{len(added)} cells added (red) among release cells (grey), SRAMs blue; "
                  f"window {window.width():.0f} x {window.height():.0f} um at ({window.left:.0f}, {window.bottom:.0f})",
                  pya.DTrans(pya.DVector(window.left, window.top + 4)))
label.size = window.width() / 90
text_shapes.insert(label)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
frame = pya.DBox(window.left, window.bottom, window.right, window.top + window.height() / 20)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(out_file, width_px, height_px, 0, 1, 0, frame, False)
print(f"eco_picture: {len(added)} cells added, {width_px} x {height_px} pixels, written to {out_file}")
