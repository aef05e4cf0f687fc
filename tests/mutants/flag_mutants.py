#!/usr/bin/env python3
# ==============================================================================
# flag_mutants.py : mutants of the key flag 0 expression
# ==============================================================================

import argparse
import pathlib
import re
import sys

STATEMENT = re.compile(r"assign\s+record_multicast\s*=\s*(?P<expression>[^;]*);", re.S)
OPERAND   = re.compile(r"^(?P<invert>!?)\s*(?P<signal>[A-Za-z_]\w*(\s*\[\s*\d+\s*\])?)$")


def fail(message):
    print(f"FAIL flag mutants: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Expression
# ------------------------------------------------------------------------------

def read_terms(rtl):
    match = STATEMENT.search(rtl)
    if match is None:
        fail("no assignment of record_multicast in the key extractor")
    expression = " ".join(match.group("expression").split())
    if "||" in expression or "(" in expression:
        fail(f"record_multicast is not a plain AND of its inputs: {expression}")
    terms = []
    for text in expression.split("&&"):
        operand = OPERAND.match(text.strip())
        if operand is None:
            fail(f"cannot read the term '{text.strip()}' of record_multicast")
        terms.append((operand.group("invert") == "!", re.sub(r"\s+", "", operand.group("signal"))))
    if len(terms) != 5:
        fail(f"record_multicast has {len(terms)} inputs, not 5")
    return match, terms


def short_name(signal):
    name = signal.replace("record_", "")
    return re.sub(r"\[(\d+)\]", r"\1", name)


def term_text(invert, operand):
    return f"!{operand}" if invert else operand


def expression_of(terms, operator="&&"):
    return f" {operator} ".join(term_text(invert, operand) for invert, operand in terms)


# Each input stuck at 0, stuck at 1 and inverted, the AND as an OR, and the
# output stuck and inverted. The unchanged mutant changes nothing and serves
# as the check's bad input.
def mutants(terms, extra):
    unknown = set(extra) - {"unchanged"}
    if unknown:
        fail(f"no such added mutant: {' '.join(sorted(unknown))}")
    whole = expression_of(terms)
    table = {}
    for index, (invert, signal) in enumerate(terms):
        for change, operand in (("stuck0", "1'b0"), ("stuck1", "1'b1"), ("inverted", f"(!{signal})")):
            changed = list(terms)
            changed[index] = (invert, operand)
            table[f"{short_name(signal)}_{change}"] = expression_of(changed)
    table["and_to_or"]       = expression_of(terms, "||")
    table["output_stuck0"]   = "1'b0"
    table["output_stuck1"]   = "1'b1"
    table["output_inverted"] = f"!({whole})"
    if "unchanged" in extra:
        table["unchanged"] = f"!(!({whole}))"
    return table


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def command_names(arguments):
    _, terms = read_terms(pathlib.Path(arguments.rtl).read_text())
    print(" ".join(mutants(terms, arguments.extra)))


def command_write(arguments):
    rtl = pathlib.Path(arguments.rtl).read_text()
    match, terms = read_terms(rtl)
    if arguments.mutant == "none":
        expression = expression_of(terms)
    else:
        table = mutants(terms, ["unchanged"])
        if arguments.mutant not in table:
            fail(f"no mutant named {arguments.mutant}")
        expression = table[arguments.mutant]
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(rtl[:match.start()] + f"assign record_multicast = {expression};" + rtl[match.end():])


# A run passed when its log ends in BENCH PASS. A log without the
# testbench's first line means that the run never started, which the check
# cannot judge.
def run_outcome(run_dir):
    log = run_dir / "sim.log"
    if not log.exists():
        return "not run", "no simulation log"
    lines = log.read_text(errors="replace").splitlines()
    if not any(line.startswith("lecco_prx_tb: test ") for line in lines):
        return "not run", next((line for line in lines if "rror" in line), "the testbench did not start")
    status = (run_dir / "status").read_text().strip() if (run_dir / "status").exists() else "?"
    if status == "0" and any(line == "BENCH PASS" for line in lines):
        return "pass", ""
    first = next((line for line in lines if line.startswith("ERROR") or line == "BENCH FAIL"), f"exit status {status}")
    return "fail", first


def command_judge(arguments):
    survivors = {}
    for line in pathlib.Path(arguments.survivors).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            survivors[name] = reason.strip()

    block_dir = pathlib.Path(arguments.block_dir)
    runs = arguments.runs.split()
    problems = []
    rows = []
    for mutant in arguments.mutants:
        outcomes = [(run, *run_outcome(block_dir / mutant / run)) for run in runs]
        not_run = [item for item in outcomes if item[1] == "not run"]
        failed = [item for item in outcomes if item[1] == "fail"]
        if not_run:
            verdict = "not run"
            note = f"{not_run[0][0]}: {not_run[0][2]}"
            problems.append(f"{mutant} did not run")
        elif mutant == "none":
            verdict = "passes" if not failed else "fails"
            note = f"{failed[0][0]}: {failed[0][2]}" if failed else ""
            if failed:
                problems.append("the unchanged RTL fails the testbench")
        elif failed:
            verdict = "caught"
            note = f"{failed[0][0]}: {failed[0][2]}"
        elif mutant in survivors:
            verdict = "survives, listed"
            note = survivors[mutant]
        else:
            verdict = "survives"
            note = "not listed"
            problems.append(f"{mutant} survives")
        rows.append((mutant, verdict, note))

    for name in survivors:
        if name not in arguments.mutants:
            problems.append(f"listed survivor {name} is not a mutant of the expression")

    width = max(len(row[0]) for row in rows)
    report = [f"{mutant:<{width}}  {verdict:<16}  {note}" for mutant, verdict, note in rows]
    caught = sum(1 for row in rows if row[1] == "caught")
    report.append(f"{caught} of {len(rows) - 1} mutants caught in {', '.join(runs)}")
    report.append("FAIL flag mutants: " + "; ".join(problems) if problems else "PASS flag mutants")
    text = "\n".join(report) + "\n"
    (block_dir / "flag_mutants.rpt").write_text(text)
    print(text, end="")
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser(description="mutants of the key flag 0 expression")
    commands = parser.add_subparsers(dest="command", required=True)

    names = commands.add_parser("names", help="list the mutants")
    names.add_argument("--rtl", default="rtl/lecco_key_extract.sv")
    names.add_argument("extra", nargs="*", help="added mutants: unchanged")
    names.set_defaults(run=command_names)

    write = commands.add_parser("write", help="write one mutant of the key extractor")
    write.add_argument("mutant")
    write.add_argument("rtl")
    write.add_argument("output")
    write.set_defaults(run=command_write)

    judge = commands.add_parser("judge", help="judge the runs of every mutant")
    judge.add_argument("--survivors", required=True)
    judge.add_argument("--runs", required=True, help="run names, separated by spaces")
    judge.add_argument("block_dir")
    judge.add_argument("mutants", nargs="+")
    judge.set_defaults(run=command_judge)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
