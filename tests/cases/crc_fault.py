#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# crc_fault.py : FCS checker with a wrong mask for three-byte words
# ------------------------------------------------------------------------------
#
# A last word of two bytes keeps three, so the CRC proof must find the
# updates different.

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
right = "4'b1100: data_kept = cw_data & 32'hFFFF0000;"
if text.count(right) != 1:
    sys.exit(f"crc_fault: the two-byte mask is not in {source} once")
open(target, "w").write(text.replace(right, "4'b1100: data_kept = cw_data & 32'hFFFFFF00;"))
print(f"crc_fault: two-byte words keep three bytes in {target}")
