#!/usr/bin/env python3
# ============================================================================
# views_model_func_spoiled_arc.py
# Bad func model case: one setup arc 50 ps short
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The rising setup constraint of cfg_valid against clk
pin = text.find('pin("cfg_valid") {')
arc = re.compile(r'related_pin : "clk";\s*timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)')
match = arc.search(text, pin) if pin >= 0 else None
if match is None or text.find("pin(", pin + 1, match.start()) >= 0:
    sys.exit("views_model_func_spoiled_arc: no rising setup arc of cfg_valid against clk")

value = float(match.group(1)) - 0.050
text = text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"cfg_valid setup rise: {match.group(1)} ns made {value:.5f} ns")
