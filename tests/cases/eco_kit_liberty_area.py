#!/usr/bin/env python3
# ============================================================================
# eco_kit_liberty_area.py
# Bad kit case: a Liberty change beside the ban
# ============================================================================

import os
import sys

# The first cell area of the fast view is doubled.
path = os.path.join(sys.argv[1], "lib", "sg13g2_stdcell_fast_1p32V_m40C.lib")
with open(path) as handle:
    lines = handle.read().split("\n")
for index, line in enumerate(lines):
    if line.strip().startswith("area :"):
        value = float(line.split(":")[1].strip(" ;"))
        lines[index] = line.replace(line.split(":")[1], f" {2 * value};")
        break
with open(path, "w") as handle:
    handle.write("\n".join(lines))
