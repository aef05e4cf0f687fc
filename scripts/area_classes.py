#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# area_classes.py : placed cell area by class, one column per layout
# ------------------------------------------------------------------------------

import argparse
import re
import sys

CLASSES = [
    ("spares",         lambda name, master: name.startswith("spare_")),
    ("antenna diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("tie cells",      lambda name, master: master.startswith("sg13g2_tie")),
    ("flops",          lambda name, master: re.match(r"sg13g2_s?df", master) is not None),
    ("clock tree",     lambda name, master: name.startswith(("clkbuf_", "clkload", "read_clock_delay", "verdict_clock_delay"))),
    ("rebuffer",       lambda name, master: name.startswith("rebuffer")),
    ("rebuilt logic",  lambda name, master: name.startswith(("remap", "clone", "split"))),
    ("slew and load",  lambda name, master: name.startswith(("load_slew", "max_cap", "max_length", "wire"))),
    ("fanout",         lambda name, master: name.startswith("fanout")),
    ("hold",           lambda name, master: name.startswith("hold")),
    ("port buffers",   lambda name, master: name.startswith(("input", "output"))),
    ("logic",          lambda name, master: True),
]


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"area_classes: FAIL no rows in {path}")
    lx = min(int(row[1]) for row in rows)
    ly = min(int(row[2]) for row in rows)
    ux = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    row_pitch = sorted({int(row[2]) for row in rows})
    uy = row_pitch[-1] + (row_pitch[1] - row_pitch[0] if len(row_pitch) > 1 else 0)
    core_area = (ux - lx) * (uy - ly) / units ** 2

    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    areas = {name: [0, 0.0] for name, _ in CLASSES}
    macros = 0.0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        if master not in sizes:
            sys.exit(f"area_classes: FAIL no size for {master}")
        if master.startswith("RM_IHPSG13"):
            macros += sizes[master]
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        name = name.replace("\\", "")
        for label, rule in CLASSES:
            if rule(name, master):
                areas[label][0] += 1
                areas[label][1] += sizes[master]
                break
    return areas, macros, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("layouts", nargs="+", help="LABEL=DEF")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)

    columns = []
    for item in args.layouts:
        label, path = item.split("=", 1)
        columns.append((label, *read_def(path, sizes)))

    print("%-16s" % "class" + "".join("%24s" % label for label, *_ in columns))
    print("%-16s" % "" + "".join("%10s %13s" % ("cells", "area um2") for _ in columns))
    for name, _ in CLASSES:
        print("%-16s" % name + "".join("%10d %13.1f" % tuple(areas[name]) for _, areas, _, _ in columns))
    print("%-16s" % "standard cells" + "".join(
        "%10d %13.1f" % (sum(v[0] for v in areas.values()), sum(v[1] for v in areas.values()))
        for _, areas, _, _ in columns))
    print("%-16s" % "utilization" + "".join(
        "%24s" % ("%.2f%%" % (100.0 * (sum(v[1] for v in areas.values()) + macros) / core))
        for _, areas, macros, core in columns))


if __name__ == "__main__":
    main()
