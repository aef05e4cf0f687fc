#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_lef.py : outline, pins and pin order against a reference LEF
# ------------------------------------------------------------------------------
"""Compares a block's LEF abstract with a reference release's: the size,
origin and class of the macro, the set of pins with their direction and
use, every pin shape (layer and rectangle), and the order of the signal pins
along each edge. Prints PASS or FAIL lines and exits 1 on any difference or
on a file that it cannot read."""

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
    arguments = parser.parse_args()
    reference = read_lef(arguments.reference)
    candidate = read_lef(arguments.candidate)
    failures = 0

    def verdict(ok, name, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name:<12} {detail}")
        failures += 0 if ok else 1

    for key in ("name", "class", "size", "origin"):
        verdict(reference[key] == candidate[key], key, f"{candidate[key]} against {reference[key]}")

    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(reference["pins"]))
    verdict(not missing and not extra, "pin_names",
            f"{len(candidate['pins'])} pins, missing {missing[:5] or 'none'}, new {extra[:5] or 'none'}")

    for field in ("direction", "use", "shapes"):
        differ = [pin for pin in sorted(set(reference["pins"]) & set(candidate["pins"]))
                  if reference["pins"][pin][field] != candidate["pins"][pin][field]]
        detail = "all equal" if not differ else f"{len(differ)} differ, first {differ[0]}: " \
            f"{candidate['pins'][differ[0]][field]} against {reference['pins'][differ[0]][field]}"
        verdict(not differ, f"pin_{field}", detail)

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
