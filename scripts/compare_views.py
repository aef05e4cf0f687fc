# ------------------------------------------------------------------------------
# compare_views.py : timing models and hand-off SDC against the block
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("line inputs", r"rx_data\[\d+\]|rx_pval|rx_par"),
    ("key_ready", r"key_ready"),
    ("east outputs", r"pkt_\w+(\[\d+\])?|cmt_\w+(\[\d+\])?|key_valid|key_data\[\d+\]|key_last"),
    ("AHB inputs", r"hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready"),
    ("AHB outputs", r"hreadyout|hrdata\[\d+\]|hresp"),
    ("hresetn", r"hresetn"),
    ("rx_rst_n, core_rst_n", r"rx_rst_n|core_rst_n"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
]


def read_results(path):
    """Clock, port and register lines of one timing session."""
    if not path.exists():
        sys.exit(f"FAIL compare_views: {path} is missing")
    found = {"clock": {}, "port": {}, "picked": {}, "register": {}, "flop": {}}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clock":
            found["clock"][words[1]] = (number(words[2]), number(words[3]))
        elif words[0] == "port":
            found["port"][words[1]] = (words[2], number(words[3]), number(words[4]))
        elif words[0] == "picked":
            found["picked"][words[1]] = words[2]
        elif words[0] == "register":
            found["register"].setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
        elif words[0] == "flop":
            found["flop"][words[1]] = words[2]
    if not found["clock"] or not found["port"]:
        sys.exit(f"FAIL compare_views: {path} holds no clock or port slacks")
    return found


def number(word):
    return None if word == "-" else float(word)


def gap(first, second):
    """Difference of two slacks; None where only one of them has a path."""
    if first is None and second is None:
        return 0.0
    if first is None or second is None:
        return None
    return round(second - first, 6)


def text(value, digits=4):
    return "-" if value is None else f"{value:.{digits}f}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

def compare_models(folder, checks, tolerance, bounded):
    print("Timing models against the routed block timed in full")
    print()
    print("Worst slack in ns over each group of ports, with the budgets counted from")
    print("the clock ports. Inputs give setup and hold at the capture registers,")
    print("outputs the clock-to-output paths against the output delays (max, min).")
    print("The bare constraints are those that the models are written from, the")
    print("driven ones add the hand-off SDC's driving cells.")
    print()
    print(f"{'constraints':<13} {'ports':<21} {'check':<6} {'block':>8} {'model':>8} {'max diff':>9}  port")
    failures = 0
    for check in checks:
        block = read_results(folder / f"block_{check}.tsv")["port"]
        model = read_results(folder / f"model_{check}.tsv")["port"]
        label = check.replace("_", " ")
        missing = sorted(set(block) ^ set(model))
        if missing:
            print(f"FAIL models {label}: ports only in one session: {', '.join(missing)}")
            failures += 1
        if not any(slacks[1] is not None for slacks in block.values()):
            print(f"FAIL models {label}: no port of the block has a timed path")
            failures += 1
        for name, pattern in GROUPS:
            ports = [port for port in block if re.fullmatch(pattern, port) and port in model]
            if not ports:
                continue
            direction = block[ports[0]][0]
            for side, kind in ((1, "setup" if direction == "input" else "max"), (2, "hold" if direction == "input" else "min")):
                differences = {port: gap(block[port][side], model[port][side]) for port in ports}
                largest = max(differences, key=lambda port: float("inf") if differences[port] is None else abs(differences[port]))
                print(f"{label:<13} {name:<21} {kind:<6} {text(worst(block[port][side] for port in ports)):>8} "
                      f"{text(worst(model[port][side] for port in ports)):>8} {text(differences[largest]):>9}  {largest}")
                judged = not (side == 1 and any(port in bounded for port in ports))
                for port, difference in differences.items():
                    if judged and (difference is None or abs(difference) > tolerance):
                        print(f"FAIL models {label}: {port} {kind} slack {text(block[port][side])} in the block, "
                              f"{text(model[port][side])} in the model")
                        failures += 1
    print()
    if bounded:
        print(f"Not judged: the setup side of {', '.join(bounded)}, which the block bounds with")
        print("set_max_delay -ignore_clock_latency, while the model's arcs count from its clock pins.")
        print()
    print(f"{'PASS' if not failures else 'FAIL'} models: every judged port within {tolerance:.3f} ns of the block")
    return failures


# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

SCAN_PORT = r"scan_(in|out)\[\d+\]"


def handoff_references(sdc):
    """Reference pins of a hand-off SDC: {clock: pin} of the clocks' budgets,
    and {scan port: (variable, pin)} for the budgets of single scan ports."""
    text = sdc.read_text()
    variables = dict(re.findall(r"^set\s+(\w+)\s+\[get_pins\s+\{([^}]*)\}\]", text, flags=re.MULTILINE))
    clock_pins, port_pins = {}, {}
    for line in text.splitlines():
        delay = re.match(r"set_(?:input|output)_delay\s+-clock\s+(\w+)\s+-reference_pin\s+(\$\w+|\[get_pins\s+\{[^}]*\}\])"
                         r".*\[get_ports\s+\{([^}]*)\}\]", line)
        if not delay:
            continue
        clock, reference, ports = delay.groups()
        variable = reference[1:] if reference.startswith("$") else None
        pin = variables.get(variable) if variable else re.search(r"\{([^}]*)\}", reference).group(1)
        for port in ports.split():
            if re.fullmatch(SCAN_PORT, port):
                port_pins[port] = (variable, pin)
            elif clock_pins.setdefault(clock, pin) != pin:
                raise SystemExit(f"FAIL constraints: {sdc} names two reference registers for {clock}")
    return clock_pins, port_pins


def project_references(path):
    """{clock: pin} that the project's constraints name for sign-off."""
    if not path.exists():
        return {}
    return dict(re.findall(r"^set\s+port_reference_pin\((\w+)\)\s+\{([^}]*)\}", path.read_text(), flags=re.MULTILINE))


def write_project_references(path, pins):
    lines = ["# " + "-" * 78,
             f"# {path.name} : reference registers of the port budgets, generated",
             "# " + "-" * 78,
             "",
             "# Written by make handoff-sdc-references (scripts/compare_views.py) from the",
             "# routed layout, with the registers that the hand-off SDC names.",
             ""]
    width = max(len(clock) for clock in pins)
    for clock in sorted(pins):
        lines.append(f"set port_reference_pin({clock}){' ' * (width - len(clock))} {{{pins[clock]}}}")
    path.write_text("\n".join(lines) + "\n")


def port_order(port):
    """scan_in[0] to scan_in[7], then scan_out[0] to scan_out[7]."""
    name, index = re.fullmatch(r"(\w+)\[(\d+)\]", port).groups()
    return name, int(index)


def offset(registers, corners, clock, pin, targets):
    """Largest gap in ns between the pin's early and late arrival and the targets'."""
    return max(abs(registers[corner][clock][pin][side] - targets[corner][side])
               for corner in corners for side in (0, 1))


def compare_constraints(folder, corners, modes, handoff, top, tolerance, update, references, margin):
    print("Hand-off constraints against the project's, on the routed block")
    print()
    print("Worst slack in ns of the paths captured by each clock, and the largest")
    print("difference over the slacks of single ports. Paths that start or end at a")
    print("port are timed without the removal of reconvergence pessimism, as in")
    print("sign-off, and paths between registers with it.")
    print()
    print(f"{'mode':<6} {'corner':<7} {'clock':<9} {'setup':>8} {'hand-off':>9} {'diff':>9}   "
          f"{'hold':>8} {'hand-off':>9} {'diff':>9}")
    failures = 0
    port_lines = []
    reference_lines = []
    flop_lines = []
    for mode in modes:
        sessions = {corner: (read_results(folder / f"project_{mode}_{corner}.tsv"),
                             read_results(folder / f"handoff_{mode}_{corner}.tsv")) for corner in corners}
        for corner, (project, ours) in sessions.items():
            if set(project["clock"]) != set(ours["clock"]):
                print(f"FAIL constraints_{mode}_{corner}: clocks {sorted(project['clock'])} against {sorted(ours['clock'])}")
                failures += 1
            for clock in sorted(project["clock"]):
                first, second = project["clock"][clock], ours["clock"].get(clock, (None, None))
                setup, hold = gap(first[0], second[0]), gap(first[1], second[1])
                print(f"{mode:<6} {corner:<7} {clock:<9} {text(first[0]):>8} {text(second[0]):>9} {text(setup, 6):>9}   "
                      f"{text(first[1]):>8} {text(second[1]):>9} {text(hold, 6):>9}")
                if any(value is None or abs(value) > tolerance for value in (setup, hold)):
                    failures += 1
            differences = {}
            for port, (direction, *slacks) in project["port"].items():
                other = ours["port"].get(port, (direction, None, None))
                for side in (0, 1):
                    differences[(port, ("setup", "hold")[side])] = gap(slacks[side], other[side + 1])
            largest = max(differences, key=lambda key: float("inf") if differences[key] is None else abs(differences[key]))
            port_lines.append(f"{mode:<6} {corner:<7} {text(differences[largest], 6):>9}  {largest[0]} {largest[1]}")
            if differences[largest] is None or abs(differences[largest]) > tolerance:
                failures += 1

        # Reference registers
        registers = {corner: sessions[corner][0]["register"] for corner in corners}
        picked = {corner: sessions[corner][0]["picked"] for corner in corners}
        sdc = handoff / f"{top}.{mode}.sdc"
        named, scan_named = handoff_references(sdc)
        project_named = project_references(references)
        for clock in sorted(picked[corners[0]]):
            targets = {corner: registers[corner][clock][picked[corner][clock]] for corner in corners}
            if clock not in named:
                continue
            ours = named[clock]
            if not all(ours in registers[corner][clock] for corner in corners):
                reference_lines.append(f"{mode:<6} {clock:<9} {'':>6}  {ours} is not a register of {clock}")
                failures += 1
                continue
            candidates = [pin for pin in registers[corners[0]][clock] if all(pin in registers[corner][clock] for corner in corners)]
            best = min(candidates, key=lambda pin: offset(registers, corners, clock, pin, targets))
            apart = offset(registers, corners, clock, ours, targets)
            reference_lines.append(f"{mode:<6} {clock:<9} {apart * 1000:6.2f}  {ours}")
            if project_named.get(clock) != ours:
                reference_lines.append(f"{'':<6} {'':<9} {'':>6}  the project's constraints name "
                                       f"{project_named.get(clock, 'none')} ({references.name})")
                failures += 1
            if apart > margin:
                reference_lines.append(f"{'':<6} {'':<9} {'':>6}  more than the {margin * 1000:.0f} ps margin of the budgets")
                failures += 1
            if apart > tolerance:
                reference_lines.append(f"{'':<6} {'':<9} {offset(registers, corners, clock, best, targets) * 1000:6.2f}  "
                                       f"{best} (nearest at every corner)")
            if update and best != ours and apart > tolerance:
                sdc.write_text(sdc.read_text().replace(f"{{{ours}}}", f"{{{best}}}"))
                reference_lines.append(f"{'':<6} {'':<9} {'':>6}  named in {sdc} now")
                ours = best
            if update:
                project_named[clock] = ours
                write_project_references(references, project_named)

        # Scan flops
        flops = {corner: sessions[corner][0]["flop"] for corner in corners}
        for port in sorted(set().union(*flops.values()), key=port_order):
            traced = {flops[corner].get(port) for corner in corners}
            variable, pin = scan_named.get(port, (None, None))
            if len(traced) != 1:
                flop_lines.append(f"{mode:<6} {port:<12} traced to {' and '.join(sorted(map(str, traced)))}")
                failures += 1
                continue
            flop = traced.pop()
            if pin == flop:
                flop_lines.append(f"{mode:<6} {port:<12} {flop}")
                continue
            flop_lines.append(f"{mode:<6} {port:<12} {flop} (hand-off names {pin or 'none'})")
            failures += 1
            if update and variable:
                line = rf"^(set\s+{variable}\s+\[get_pins\s+\{{)[^}}]*"
                sdc.write_text(re.sub(line, lambda match: match.group(1) + flop, sdc.read_text(), flags=re.MULTILINE))
                flop_lines.append(f"{'':<6} {'':<12} named in {sdc} now")
    print()
    print(f"{'mode':<6} {'corner':<7} {'max diff':>9}  port")
    print("\n".join(port_lines))
    print()
    print("Reference register of each clock, with its largest offset in ps from the")
    print("register that the project's procedure picks at each corner (early and late),")
    print("as the hand-off SDC and the project's constraints for sign-off name it.")
    print()
    print(f"{'mode':<6} {'clock':<9} {'ps':>6}  register")
    print("\n".join(reference_lines))
    print()
    if flop_lines:
        print("Reference flop of each scan port, the one that the port meets, as the")
        print("project's constraints trace it, and as the hand-off SDC names it.")
        print()
        print(f"{'mode':<6} {'port':<12} flop")
        print("\n".join(flop_lines))
        print()
    if update:
        print("The hand-off SDC now names the nearest register wherever one was off, and")
        print("the flop that each scan port meets: check it again.")
        return 0
    print(f"{'PASS' if not failures else 'FAIL'} constraints: every slack within {tolerance:.3f} ns of the project's")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["models", "constraints"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--checks", nargs="+", default=[])
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--handoff", type=Path, default=Path("constraints/handoff"))
    parser.add_argument("--top", default="lecco_prx")
    parser.add_argument("--tolerance", type=float, default=None)
    parser.add_argument("--bounded", nargs="*", default=[])
    parser.add_argument("--update", action="store_true", help="name the nearest registers in the hand-off SDC")
    parser.add_argument("--references", type=Path, default=Path("constraints/lecco_prx.reference_pins.sdc"))
    parser.add_argument("--margin", type=float, default=0.010)
    arguments = parser.parse_args()
    if arguments.what == "models":
        if not arguments.checks:
            parser.error("models needs --checks")
        failures = compare_models(arguments.folder, arguments.checks, arguments.tolerance or 0.02, arguments.bounded)
    else:
        failures = compare_constraints(arguments.folder, arguments.corners, arguments.modes, arguments.handoff,
                                       arguments.top, arguments.tolerance or 0.001, arguments.update,
                                       arguments.references, arguments.margin)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
