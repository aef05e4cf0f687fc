# ------------------------------------------------------------------------------
# mask_list.py : layer-by-layer GDS comparison and mask list
# ------------------------------------------------------------------------------
#
# klayout -zz -r scripts/mask_list.py -rd start=OLD.gds -rd final=NEW.gds -rd report=F.rpt
#         [-rd top=NAME] [-rd layers=F.lyp] [-rd threads=4]

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

CHANGEABLE = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
HELD = {"Metal5", "Via4", "TopVia1", "TopMetal1"}

params = dict(globals())
started = time.time()
faults = []


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def fail(line):
    faults.append(line)


def finish_early(line):
    fail(line)
    print("\n".join(faults))
    print(f"FAIL mask_list: {plural(len(faults), 'fault')}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for key in ("start", "final", "report"):
    if not params.get(key):
        finish_early(f"FAIL usage: -rd {key}= is missing")

start_path = params["start"]
final_path = params["final"]
report_path = params["report"]
threads = int(params.get("threads") or 4)
default_layers = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                              "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
layer_file = params.get("layers") or default_layers

# Kit names by GDS number, and purposes by number and datatype
layer_names = {}
purposes = {}
try:
    for node in ElementTree.parse(layer_file).getroot().iter("properties"):
        name = (node.findtext("name") or "").strip()
        source = (node.findtext("source") or "").strip()
        if "." not in name or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")
        layer, purpose = name.split(".", 1)
        layer_names[int(number)] = layer
        purposes[(int(number), int(datatype))] = purpose
except (OSError, ElementTree.ParseError, ValueError) as error:
    finish_early(f"FAIL layers: cannot read {layer_file} ({error})")
if not layer_names:
    finish_early(f"FAIL layers: no named layers in {layer_file}")

layouts = {}
for role, path in (("start", start_path), ("final", final_path)):
    layout = pya.Layout()
    try:
        if not os.path.isfile(path):
            raise OSError("no such file")
        layout.read(path)
    except Exception as error:
        finish_early(f"FAIL read: cannot read {role} file {path} ({error})")
    layouts[role] = layout
start, final = layouts["start"], layouts["final"]
read_time = time.time() - started

if abs(start.dbu - final.dbu) > 1e-12:
    finish_early(f"FAIL dbu: start {start.dbu} um, final {final.dbu} um")
dbu = start.dbu

# ------------------------------------------------------------------------------
# Top cell and outline
# ------------------------------------------------------------------------------

def top_cell(role, layout):
    if params.get("top"):
        cell = layout.cell(params["top"])
        if cell is None:
            finish_early(f"FAIL top: {role} file has no cell {params['top']}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        finish_early(f"FAIL top: {role} file has {len(tops)} top cells ({names}), give -rd top=NAME")
    return tops[0]


start_top = top_cell("start", start)
final_top = top_cell("final", final)
if start_top.name != final_top.name:
    fail(f"FAIL top: start top cell {start_top.name}, final top cell {final_top.name}")
start_box = start_top.dbbox()
final_box = final_top.dbbox()
if start_box != final_box:
    fail(f"FAIL outline: start {start_box}, final {final_box}")

# ------------------------------------------------------------------------------
# Layer by layer
# ------------------------------------------------------------------------------

# Both layouts go into one deep shape store and every layer is XORed over the
# whole hierarchy of each top. The result is the flat difference of the masks,
# so a moved, swapped or edited instance shows on each layer where its shapes
# are not covered by the same shapes in the other file. The hierarchy only
# saves work and plays no part in the verdict.
store = pya.DeepShapeStore()
store.threads = threads


def layer_class(number):
    name = layer_names.get(number)
    if name in CHANGEABLE:
        return "changeable"
    if name in HELD:
        return "held"
    return "base"


def label(number, datatype):
    name = layer_names.get(number)
    if name is None:
        return f"{number}/{datatype}"
    return f"{name}.{purposes.get((number, datatype), str(datatype))}"


# Texts become marks of 2 x 2 dbu that carry their string, and a mark counts
# as changed where the other file has no mark with the same string.
def text_marks(top, index):
    if index is None:
        return pya.Region()
    return pya.Texts(top.begin_shapes_rec(index), store).polygons(1, 1)


keys = set()
for layout in (start, final):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype, info.name))

rows = []
for number, datatype, name in sorted(keys):
    row = {"number": number, "datatype": datatype, "area": 0.0, "polygons": 0, "texts": 0, "box": None}
    row["label"] = label(number, datatype)
    row["class"] = layer_class(number)
    rows.append(row)
    try:
        if number < 0 or datatype < 0:
            raise ValueError(f"layer {name} has no GDS number")
        info = pya.LayerInfo(number, datatype)
        start_index = start.find_layer(info)
        final_index = final.find_layer(info)
        regions = []
        for layout, top, index in ((start, start_top, start_index), (final, final_top, final_index)):
            if index is None:
                regions.append(pya.Region())
            else:
                regions.append(pya.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            flat = difference.dup()
            flat.flatten()
            row["area"] = flat.area() * dbu * dbu
            row["polygons"] = flat.count()
            row["box"] = flat.bbox().to_dtype(dbu)
        start_marks = text_marks(start_top, start_index)
        final_marks = text_marks(final_top, final_index)
        same_string = pya.Region.SamePropertiesConstraint
        row["texts"] = (start_marks.not_(final_marks, same_string).count()
                        + final_marks.not_(start_marks, same_string).count())
    except Exception as error:
        row["status"] = "unknown"
        reason = str(error).splitlines()[0] if str(error) else type(error).__name__
        fail(f"FAIL compare {row['label']} {number}/{datatype}: {reason}")
        continue
    row["status"] = "changed" if row["polygons"] or row["texts"] else "equal"
    if row["status"] == "changed" and row["class"] != "changeable":
        place = row["label"] if row["label"] == f"{number}/{datatype}" else f"{row['label']} {number}/{datatype}"
        fail(f"FAIL {row['class']} {place}: {row['area']:.4f} um2 in "
             f"{plural(row['polygons'], 'polygon')}, {plural(row['texts'], 'text')}")

changed = [row for row in rows if row["status"] == "changed"]
run_time = time.time() - started

# ------------------------------------------------------------------------------
# Mask list
# ------------------------------------------------------------------------------

if faults:
    verdict = f"FAIL mask_list: {plural(len(faults), 'fault')}, {plural(len(changed), 'changed layer')}"
else:
    names = " ".join(row["label"] for row in changed)
    verdict = f"PASS mask_list: {plural(len(changed), 'changed layer')}" + (f" ({names})" if names else "")


def simple_table(header, body):
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *[line(cells) for cells in body], rule, ""]


mask_table = []
for row in rows:
    layer, _, purpose = row["label"].partition(".")
    area = f"{row['area']:.4f}" if row["status"] == "changed" else "-"
    mask_table.append((layer, purpose or "-", f"{row['number']}/{row['datatype']}", row["class"], row["status"], area))

change_table = []
for row in changed:
    extent = str(row["box"]) if row["box"] else "-"
    change_table.append((row["label"], f"{row['number']}/{row['datatype']}", f"{row['area']:.4f}",
                         str(row["polygons"]), str(row["texts"]), extent))

lines = [
    f"Mask list of {final_top.name}",
    "",
    f"start   {os.path.abspath(start_path)}",
    f"final   {os.path.abspath(final_path)}",
    f"layers  {layer_file}",
    "",
    *simple_table(("Layer", "Purpose", "GDS", "Class", "Status", "XOR area (um2)"), mask_table),
]
if changed:
    lines += ["Changed layers", ""]
    lines += simple_table(("Layer", "GDS", "XOR area (um2)", "Polygons", "Texts", "Extent (um)"), change_table)
lines += faults
lines.append(verdict)
lines.append(f"run time {run_time:.1f} s ({read_time:.1f} s reading), {len(rows)} layers, {threads} threads")

text = "\n".join(lines) + "\n"
try:
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as handle:
        handle.write(text)
except OSError as error:
    print(text, end="")
    print(f"FAIL report: cannot write {report_path} ({error})")
    sys.exit(1)

print(text, end="")
sys.exit(1 if faults else 0)
