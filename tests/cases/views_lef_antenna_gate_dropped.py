#!/usr/bin/env python3
# ============================================================================
# views_lef_antenna_gate_dropped.py
# Bad abstract case: a plain input without gate area
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_lef_antenna_pins import read_pins, replace_body, westmost

source, target = sys.argv[1], sys.argv[2]
text, pins = read_pins(source)
name = westmost(pins, "INPUT", gate=True, diffusion=False)
body, count = re.subn(r"^\s*ANTENNA(MODEL|GATEAREA)\s.*\n", "", pins[name]["body"], flags=re.M)
if count != 2:
    sys.exit(f"views_lef_antenna_gate_dropped: {name} has {count} model and gate lines, not two")
with open(target, "w") as handle:
    handle.write(replace_body(text, pins[name], body))
print(f"{name}: gate area dropped")
