#!/usr/bin/env python3
"""Copies a block model without the arc from rst_n to desc_ready, which the port timing of the
integration notes requires.

usage: tests/cases/liberty_reset_bad.py GOOD_LIB BAD_LIB
"""
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("desc_ready")')
end = text.find("pin(", start + 1)
if end < 0:
    end = len(text)
block = text[start:end]
arc = block.index('related_pin : "rst_n"')
begin = block.rindex("timing()", 0, arc)

# the timing group ends at the brace that closes its own
depth = 0
for position in range(block.index("{", begin), len(block)):
    if block[position] == "{":
        depth += 1
    elif block[position] == "}":
        depth -= 1
        if depth == 0:
            break
else:
    sys.exit("the rst_n timing group of desc_ready does not close")
open(sys.argv[2], "w").write(text[:start] + block[:begin] + block[position + 1:] + text[end:])
