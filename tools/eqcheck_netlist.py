#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eqcheck_netlist.py : netlist copy without given output ports
# ------------------------------------------------------------------------------
"""eqcheck compares the functional ports only: the scan outputs are taken off
the reference by gatesyn ref --remove-port, and off this copy of the netlist."""

import re
import sys


def strip(text, ports):
    head, sep, body = text.partition(");")
    names = [name.strip() for name in head[head.index("(") + 1:].split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"eqcheck_netlist: ports missing from the module header: {sorted(set(ports) - set(names))}")
    head = head[:head.index("(") + 1] + ",\n    ".join(kept)
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};",
                              lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                              body, count=1, flags=re.M)
        if not count:
            sys.exit(f"eqcheck_netlist: no output declaration of {port}")
    return head + sep + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eqcheck_netlist.py IN.v OUT.v PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, ports))


if __name__ == "__main__":
    main()
