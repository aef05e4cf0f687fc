# ------------------------------------------------------------------------------
# exception_table.py : table of the endpoints each exception reaches
# ------------------------------------------------------------------------------

import argparse
import hashlib
import sys
from pathlib import Path

FIELDS = {"mode": 4, "exception": 7, "kind": 6, "register": 4, "excepted": 3, "case": 6, "timed": 3, "end": 1}


def read_results(path):
    if not path.is_file():
        raise SystemExit(f"FAIL exception table: {path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        row = line.split("\t")
        if FIELDS.get(row[0]) != len(row):
            raise SystemExit(f"FAIL exception table: {path}:{number}: cannot read '{line}'")
        rows.append(row)
    if not rows or rows[0][0] != "mode" or rows[-1] != ["end"]:
        raise SystemExit(f"FAIL exception table: {path} is incomplete")
    return rows


def digest(path):
    if not Path(path).is_file():
        return "missing"
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", type=Path)
    arguments = parser.parse_args()

    lines = []
    totals = {"path": 0, "case": 0, "summed": 0, "distinct": 0, "timed": 0}
    for path in arguments.results:
        rows = read_results(path)
        _, mode, sdc, database = rows[0]
        lines += [f"Mode {mode}: {sdc}", f"  layout {database} (sha256 {digest(database)}), slow corner", ""]

        # Exceptions and what they reach
        lines.append(f"  {'SDC line':<26} {'Command':<16} {'Filter':<40} {'Reached':>8}  {'Acts on':<8} {'Changed':>8}")
        for row in rows:
            if row[0] == "exception":
                _, site, command, summary, reached, side, changed = row
                lines.append(f"  {site:<26} {command:<16} {summary:<40} {reached:>8}  {side:<8} {changed:>8}")
                totals["path"] += 1
                totals["summed"] += int(reached)
            elif row[0] == "kind":
                _, site, kind, domain, unit, count = row
                lines.append(f"  {'':<26}   {kind:<20} {domain:<10} {unit:<26} {count:>6}")
            elif row[0] == "register":
                _, site, bus, count = row
                lines.append(f"  {'':<26}     {bus:<55} {count:>6}")
            elif row[0] == "excepted":
                totals["distinct"] += int(row[2])
                lines += ["", f"  distinct endpoints reached by an exception: {row[2]}"]
            elif row[0] == "timed":
                totals["timed"] += int(row[2])
                lines.append(f"  timed endpoints after every exception: {row[2]}")

        # Case analysis
        cases = [row for row in rows if row[0] == "case"]
        if cases:
            lines += ["", f"  {'SDC line':<26} {'Case analysis':<24} {'Held pins':>10} {'Clock pins':>11}"]
            for _, site, port, value, held, steered in cases:
                lines.append(f"  {site:<26} {port + ' = ' + value:<24} {held:>10} {steered:>11}")
                totals["case"] += 1
        lines.append("")

    lines += [
        "Totals over the modes",
        f"  exception lines                      {totals['path'] + totals['case']:>8} ({totals['path']} path exceptions, {totals['case']} case analysis)",
        f"  endpoints, summed over the lines     {totals['summed']:>8}",
        f"  endpoints, distinct within each mode {totals['distinct']:>8}",
        f"  timed endpoints, distinct per mode   {totals['timed']:>8}",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
