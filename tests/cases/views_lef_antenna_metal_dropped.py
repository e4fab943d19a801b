#!/usr/bin/env python3
# ============================================================================
# views_lef_antenna_metal_dropped.py
# Bad abstract case: an output without its metal areas
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_lef_antenna_pins import read_pins, replace_body, westmost

source, target = sys.argv[1], sys.argv[2]
text, pins = read_pins(source)
name = westmost(pins, "OUTPUT", gate=False, diffusion=True)
body, count = re.subn(r"^\s*ANTENNAPARTIALMETALAREA\s.*\n", "", pins[name]["body"], flags=re.M)
if count == 0:
    sys.exit(f"views_lef_antenna_metal_dropped: {name} has no metal area line")
with open(target, "w") as handle:
    handle.write(replace_body(text, pins[name], body))
print(f"{name}: {count} metal area lines dropped")
