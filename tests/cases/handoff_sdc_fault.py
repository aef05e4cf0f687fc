#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_sdc_fault.py : hand-off SDC with a short AHB input budget
# ------------------------------------------------------------------------------
#
# The AHB inputs get 9.5 ns instead of their 10 ns budget, widened by the
# reference margin, in the functional mode, so check-handoff-sdc must find
# their slacks about 0.5 ns off the project's.

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
top = sys.argv[3] if len(sys.argv) > 3 else "lecco_prx"
target.mkdir(parents=True, exist_ok=True)
for sdc in source.glob("*.sdc"):
    shutil.copyfile(sdc, target / sdc.name)

func = target / f"{top}.func.sdc"
text, count = re.subn(r"^(set_input_delay\s.*-max\s+)10\.0\d\d(\s+\[get_ports \{hsel )", r"\g<1>9.5\g<2>",
                      func.read_text(), flags=re.MULTILINE)
if count != 1:
    sys.exit(f"handoff_sdc_fault: {count} widened 10 ns AHB input budgets in {func}, expected one")
func.write_text(text)
print(f"handoff_sdc_fault: AHB input budget 9.5 ns in {func}")
