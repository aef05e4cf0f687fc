#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice_def.py : changed nets' wiring into the start DEF
# ------------------------------------------------------------------------------
"""Writes the start DEF with the NETS entries of the changed nets taken from
the routed scratch DEF, new nets appended, and every other byte as the start
has it.

    splice_def.py START.def ROUTED.def CHANGED.nets OUT.def
"""

import re
import sys


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"splice_def: {path} has no NETS section")
    entries = re.split(r"(?m)^(?=    - )", match.group(2))
    if entries and not entries[0].strip():
        entries = entries[1:]
    named = {}
    for entry in entries:
        name = entry.split()[1]
        if not entry.rstrip().endswith(";"):
            sys.exit(f"splice_def: {path}: entry of {name} does not end with ';'")
        named[name] = entry
    if len(named) != int(match.group(1)):
        sys.exit(f"splice_def: {path} declares {match.group(1)} nets and holds {len(named)}")
    return match, entries, named


start_path, routed_path, changed_path, out_path = sys.argv[1:5]
start = open(start_path).read()
routed = open(routed_path).read()
changed = [line.strip() for line in open(changed_path) if line.strip()]

start_match, start_entries, start_named = nets_section(start, start_path)
_, _, routed_named = nets_section(routed, routed_path)

missing = [name for name in changed if name not in routed_named]
if missing:
    sys.exit(f"splice_def: the routed DEF lacks {', '.join(missing)}")

# Changed nets keep their place, new ones follow the last net.
replaced = 0
entries = []
for entry in start_entries:
    name = entry.split()[1]
    if name in changed:
        entries.append(routed_named[name])
        replaced += 1
    else:
        entries.append(entry)
added = [name for name in changed if name not in start_named]
entries += [routed_named[name] for name in added]

section = f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n"
result = start[:start_match.start()] + section + start[start_match.end():]
with open(out_path, "w") as handle:
    handle.write(result)
print(f"splice_def: {replaced} nets rewired, {len(added)} added, {len(start_entries) - replaced} held")
