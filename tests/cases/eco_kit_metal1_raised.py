#!/usr/bin/env python3
# ============================================================================
# eco_kit_metal1_raised.py
# Bad kit case: extraction rules raised on Metal1 too
# ============================================================================

import os
import sys

# Every coupling and fringe value of the Metal1 OVER tables is raised by 10%.
path = os.path.join(sys.argv[1], "rcx", "IHP_rcx_patterns.rules")
with open(path) as handle:
    lines = handle.read().split("\n")
section = ""
for index, line in enumerate(lines):
    if line.startswith("Metal "):
        section = line
    words = line.split()
    if section.startswith("Metal 1 OVER") and len(words) == 4 and not line.startswith(("Metal", "DIST")):
        words[1] = f"{float(words[1]) * 1.1:g}"
        words[2] = f"{float(words[2]) * 1.1:g}"
        lines[index] = " ".join(words)
with open(path, "w") as handle:
    handle.write("\n".join(lines))
