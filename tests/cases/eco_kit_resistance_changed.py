#!/usr/bin/env python3
# ============================================================================
# eco_kit_resistance_changed.py
# Bad kit case: a layer resistance changed with its capacitance
# ============================================================================

import os
import sys

path = os.path.join(sys.argv[1], "setRC.tcl")
with open(path) as handle:
    text = handle.read()
old = "set_layer_rc -layer Metal3 -resistance 1.54329E-03"
if old not in text:
    sys.exit(f"{path} has no line '{old}'")
with open(path, "w") as handle:
    handle.write(text.replace(old, "set_layer_rc -layer Metal3 -resistance 1.69762E-03"))
