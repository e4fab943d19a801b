#!/usr/bin/env python3
# ============================================================================
# macro_views.py
# Run-time copies of the SRAM Liberty views
# ============================================================================

import re
import sys

# The SRAM views give max_capacitance on their outputs in farads inside a
# library whose unit is the picofarad (6.4e-14, meant as 64 fF). Read as
# written, no load meets it and repair_design stops (RSZ-0169). The copy
# gives the limit in picofarads.
LIMIT = re.compile(r'(max_capacitance\s*:\s*"?)([0-9.eE+-]+)("?\s*;)')


def convert(match):
    value = float(match.group(2))
    if value < 1e-9:
        value *= 1e12
    return f"{match.group(1)}{value:g}{match.group(3)}"


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(LIMIT.sub(convert, text))


if __name__ == "__main__":
    main()
