#!/usr/bin/env python3
"""Copies a block model with the setup of desc_data[7] raised by 400 ps, which no input
budget of the integration notes allows.

usage: tests/cases/liberty_budget_bad.py GOOD_LIB BAD_LIB
"""
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("desc_data[7]")')
end = text.index("pin(", start + 1)
block = text[start:end]
setup = block.index("timing_type : setup_rising")


def raise_value(match):
    values = ", ".join(f"{float(value) + 400.0:.5f}" for value in match.group(1).split(","))
    return f'values("{values}")'


late = re.sub(r'values\("([^"]*)"\)', raise_value, block[setup:])
if late == block[setup:]:
    sys.exit("no setup values found for desc_data[7]")
open(sys.argv[2], "w").write(text[:start] + block[:setup] + late + text[end:])
