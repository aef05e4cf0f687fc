#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mask_faults.py : GDS copies with one cell, Metal5 or Metal2 edit
# ------------------------------------------------------------------------------
#
# python3 tests/cases/mask_faults.py SOURCE.gds OUT_DIR

import os
import sys

import klayout.db as db

SITE = 0.48
FILLERS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap", "sg13g2_antenna")

if len(sys.argv) != 3:
    sys.exit("usage: mask_faults.py SOURCE.gds OUT_DIR")
source, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)


def load():
    layout = db.Layout()
    try:
        layout.read(source)
    except Exception as error:
        sys.exit(f"mask_faults: cannot read {source} ({error})")
    if len(layout.top_cells()) != 1:
        sys.exit(f"mask_faults: {source} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def clear_spot(layout, top, number, width, length):
    """First box of the given size near the die centre that touches nothing on the layer."""
    index = layout.find_layer(db.LayerInfo(number, 0))
    outline = top.bbox()
    centre = outline.center()
    step = int(round(5.0 / layout.dbu))
    size = (int(round(length / layout.dbu)), int(round(width / layout.dbu)))
    for ring in range(200):
        for dx in range(-ring, ring + 1):
            for dy in (-ring, ring) if abs(dx) != ring else range(-ring, ring + 1):
                x = centre.x + dx * step
                y = centre.y + dy * step
                box = db.Box(x, y, x + size[0], y + size[1])
                if not outline.contains(box.p1) or not outline.contains(box.p2):
                    continue
                halo = box.enlarged(size[1], size[1])
                if index is None or top.begin_shapes_rec_touching(index, halo).at_end():
                    return box
    sys.exit(f"mask_faults: no clear spot on layer {number} in {source}")


# ------------------------------------------------------------------------------
# One standard cell moved by one site
# ------------------------------------------------------------------------------

layout, top = load()
cells = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(FILLERS):
        cells.append((instance.trans.disp.y, instance.trans.disp.x, name, instance))
if not cells:
    sys.exit(f"mask_faults: no standard cell under {top.name} in {source}")
cells.sort(key=lambda item: item[:3])
y, x, name, instance = cells[len(cells) // 2]
instance.transform(db.Trans(int(round(SITE / layout.dbu)), 0))
target = os.path.join(out_dir, "moved_cell.gds")
layout.write(target)
print(f"mask_faults: {name} at ({x * layout.dbu:.2f}, {y * layout.dbu:.2f}) moved {SITE} um east in {target}")

# ------------------------------------------------------------------------------
# One Metal5 wire and one Metal2 shape added
# ------------------------------------------------------------------------------

for number, layer, width, length, file_name in ((67, "Metal5", 0.2, 10.0, "metal5_wire.gds"),
                                                 (10, "Metal2", 0.2, 1.0, "metal2_shape.gds")):
    layout, top = load()
    box = clear_spot(layout, top, number, width, length)
    top.shapes(layout.layer(number, 0)).insert(box)
    target = os.path.join(out_dir, file_name)
    layout.write(target)
    print(f"mask_faults: {layer} {box.to_dtype(layout.dbu)} ({width * length:.4f} um2) added in {target}")
