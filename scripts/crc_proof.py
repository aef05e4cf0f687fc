#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# crc_proof.py : CRC update of the checker against release 1.1's
# ------------------------------------------------------------------------------
"""Proves that the FCS checker's one-tree update gives release 1.1's
byte-by-byte result on every word. A frame's short last word is updated as
four bytes with the missing lanes zero, which moves the CRC on by one fixed
zero-byte step for each, so the proof compares with release 1.1's result
moved on by the same steps, and shows that the moved residues decide a
frame exactly as the plain residue did. The update logic of both files is
wrapped into one combinational miter, and ABC collapses its output into a
BDD, which must be the constant 0. Exits 1 when it is not, or when a step
cannot run."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

PORTS = "input logic [31:0] crc, input logic [31:0] cw_data, input logic [3:0] cw_keep, input logic cw_start"
REGISTERS = ["crc", "crc_next", "last", "word_clk", "last_keep", "last_residue"]


def update_logic(text, name):
    """The declarations and the combinational update of one version"""
    try:
        body = text[text.index("  localparam logic [31:0] POLYNOMIAL"):text.index("  // Update loop")]
    except ValueError:
        sys.exit(f"crc_proof: no update logic in the {name} version")
    for register in REGISTERS:
        body = re.sub(rf"^  logic(\s+\[[^]]*\])?\s+{register};\n", "", body, flags=re.MULTILINE)
    return body


def miter(reference, current):
    return f"""
module reference_update ({PORTS}, output logic [31:0] moved);
  logic [31:0] crc_next;
{reference}
  always_comb begin
    case (cw_keep)
      4'b1000: moved = crc_bytes(crc_next, 32'h0, 3);
      4'b1100: moved = crc_bytes(crc_next, 32'h0, 2);
      4'b1110: moved = crc_bytes(crc_next, 32'h0, 1);
      default: moved = crc_next;
    endcase
  end
endmodule

module current_update ({PORTS}, output logic [31:0] crc_next, output logic residues_agree);
{current}
  always_comb begin
    residues_agree = 1'b1;
    for (int zeros = 0; zeros < 4; zeros++) begin
      residues_agree &= ((crc == RESIDUE) == (crc_bytes(crc, 32'h0, zeros) == RESIDUES[zeros]));
    end
  end
endmodule

module crc_miter ({PORTS}, output logic differs);
  logic [31:0] moved;
  logic [31:0] crc_next;
  logic        residues_agree;
  reference_update u_reference (.crc, .cw_data, .cw_keep, .cw_start, .moved);
  current_update   u_current   (.crc, .cw_data, .cw_keep, .cw_start, .crc_next, .residues_agree);
  assign differs = (moved != crc_next) || !residues_agree;
endmodule
"""


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"crc_proof: {command[0]} failed, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="174de6b", help="commit of release 1.1")
    parser.add_argument("--current", default="rtl/lecco_crc_check.sv")
    parser.add_argument("--work", default="build/crc_proof")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    reference = subprocess.run(["git", "show", f"{arguments.reference}:rtl/lecco_crc_check.sv"],
                               capture_output=True, text=True)
    if reference.returncode != 0:
        sys.exit(f"crc_proof: cannot read rtl/lecco_crc_check.sv at {arguments.reference}")
    current = pathlib.Path(arguments.current).read_text()
    source = work / "crc_miter.sv"
    source.write_text(miter(update_logic(reference.stdout, "reference"), update_logic(current, "current")))

    aiger = work / "crc_miter.aig"
    aiger.unlink(missing_ok=True)
    run(["yosys", "-q", "-p", f"read_slang {source} --top crc_miter; proc; flatten; opt_clean; "
         f"techmap; aigmap; opt_clean; write_aiger {aiger}"], work / "yosys.log")
    if not aiger.exists():
        sys.exit("crc_proof: no miter was written")
    text = run(["yosys-abc", "-c", f"read {aiger}; strash; collapse; strash; print_stats; iprove"], work / "abc.log")
    if "UNSATISFIABLE" in text:
        print("PASS crc_update: the one-tree update equals release 1.1's on every word and residue")
        return
    if "SATISFIABLE" in text:
        print("FAIL crc_update: the updates differ on some word or residue")
    else:
        print(f"FAIL crc_update: no verdict from ABC, see {work / 'abc.log'}")
    sys.exit(1)


if __name__ == "__main__":
    main()
