#!/usr/bin/env python3
# ============================================================================
# views_lef_antenna_diffusion_wrong.py
# Bad abstract case: an output's diffusion below a driver's
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_lef_antenna_pins import read_pins, replace_body, westmost

source, target = sys.argv[1], sys.argv[2]
text, pins = read_pins(source)
name = westmost(pins, "OUTPUT", gate=False, diffusion=True)
body, count = re.subn(r"ANTENNADIFFAREA\s+\S+", "ANTENNADIFFAREA 0.1000", pins[name]["body"])
if count != 1:
    sys.exit(f"views_lef_antenna_diffusion_wrong: {name} has {count} diffusion lines, not one")
with open(target, "w") as handle:
    handle.write(replace_body(text, pins[name], body))
print(f"{name}: diffusion area made 0.1 um2")
