#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_lef.py : outline, pins and pin order against a reference LEF
# ------------------------------------------------------------------------------
"""Compares a block's LEF abstract with a reference release's: the size,
origin and class of the macro, the set of pins with their direction and
use, every pin shape (layer and rectangle), and the order of the signal pins
along each edge. With --moved the block stands on a die of another size, and
each edge's signal pins must be the reference's moved as one group, by one
offset for the whole edge that keeps them on it. Prints PASS or FAIL lines
and exits 1 on any difference or on a file that it cannot read."""

import argparse
import re
import sys


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL lef: cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, flags=re.MULTILINE | re.DOTALL)
    if len(macros) != 1:
        sys.exit(f"FAIL lef: {path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, flags=re.MULTILINE)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, flags=re.MULTILINE)
    kind = re.search(r"^\s*CLASS (\S+)", body, flags=re.MULTILINE)
    if not size or not kind:
        sys.exit(f"FAIL lef: {path} has no SIZE or CLASS for {name}")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, flags=re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION (\S+)", pin_body)
        use = re.search(r"USE (\S+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"FAIL lef: {path} pin {pin} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        if not shapes:
            sys.exit(f"FAIL lef: {path} pin {pin} has no shapes")
        pins[pin] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "",
            "shapes": sorted(shapes),
        }
    if not pins:
        sys.exit(f"FAIL lef: {path} has no pins")
    return {
        "name": name,
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "class": kind.group(1),
        "pins": pins,
    }


def edge_order(lef):
    """Signal pins by edge, in order along it."""
    width, height = lef["size"]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin, data in lef["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        _, (x1, y1, x2, y2) = data["shapes"][0]
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        edge = min(distances, key=distances.get)
        along = centre_y if edge in ("west", "east") else centre_x
        edges[edge].append((along, pin))
    return {edge: [pin for _, pin in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--moved", action="store_true", help="the die differs; edges move as groups")
    arguments = parser.parse_args()
    reference = read_lef(arguments.reference)
    candidate = read_lef(arguments.candidate)
    failures = 0

    def verdict(ok, name, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name:<12} {detail}")
        failures += 0 if ok else 1

    for key in ("name", "class", "origin") if arguments.moved else ("name", "class", "size", "origin"):
        verdict(reference[key] == candidate[key], key, f"{candidate[key]} against {reference[key]}")

    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(reference["pins"]))
    verdict(not missing and not extra, "pin_names",
            f"{len(candidate['pins'])} pins, missing {missing[:5] or 'none'}, new {extra[:5] or 'none'}")

    # On another die a pin keeps its layers and sizes. Supply straps follow
    # the die in length and count, so only their layers and widths are kept.
    def shape_sizes(shapes, supply):
        if supply:
            return sorted({(layer, round(x2 - x1, 3)) for layer, (x1, y1, x2, y2) in shapes})
        return sorted((layer, round(x2 - x1, 3), round(y2 - y1, 3)) for layer, (x1, y1, x2, y2) in shapes)

    def field_of(lef, pin, field):
        value = lef["pins"][pin][field]
        if field != "shapes" or not arguments.moved:
            return value
        return shape_sizes(value, lef["pins"][pin]["use"] in ("POWER", "GROUND"))

    for field in ("direction", "use", "shapes"):
        differ = [pin for pin in sorted(set(reference["pins"]) & set(candidate["pins"]))
                  if field_of(reference, pin, field) != field_of(candidate, pin, field)]
        detail = "all equal" if not differ else f"{len(differ)} differ, first {differ[0]}: " \
            f"{field_of(candidate, differ[0], field)} against {field_of(reference, differ[0], field)}"
        verdict(not differ, f"pin_{field}", detail)

    # Each edge's pins move by one offset, along the edge and with it
    if arguments.moved:
        grow_x = candidate["size"][0] - reference["size"][0]
        grow_y = candidate["size"][1] - reference["size"][1]
        for edge, pins in edge_order(reference).items():
            offsets = set()
            for pin in pins:
                if pin not in candidate["pins"]:
                    continue
                _, (x1, y1, _, _) = reference["pins"][pin]["shapes"][0]
                _, (u1, v1, _, _) = candidate["pins"][pin]["shapes"][0]
                offsets.add((round(u1 - x1, 3), round(v1 - y1, 3)))
            across = {"west": (0, 0.0), "east": (0, grow_x), "south": (1, 0.0), "north": (1, grow_y)}[edge]
            fits = len(offsets) <= 1 and all(abs(offset[across[0]] - across[1]) < 1e-3 for offset in offsets)
            detail = f"{len(pins)} pins moved by {sorted(offsets)[0] if len(offsets) == 1 else 'none'}" \
                if len(offsets) <= 1 else f"{len(offsets)} different offsets, first {sorted(offsets)[:2]}"
            verdict(fits, f"move_{edge}", detail)

    reference_order = edge_order(reference)
    candidate_order = edge_order(candidate)
    for edge in reference_order:
        same = reference_order[edge] == candidate_order[edge]
        verdict(same, f"order_{edge}", f"{len(candidate_order[edge])} signal pins"
                + ("" if same else ", order differs"))

    print(f"CHECK LEF {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
