#!/usr/bin/env python3
# ============================================================================
# views_model_shift_spoiled_scan_out.py
# Bad shift model case: scan_out[8] rising delay 50 ps long
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The rising delay table of scan_out[8] against phy_clk
pin = text.find('pin("scan_out[8]") {')
arc = re.compile(r'related_pin : "phy_clk";\s*timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*'
                 r'index_1\("[^"]*"\);\s*values\("([-0-9., ]+)"\)')
match = arc.search(text, pin) if pin >= 0 else None
if match is None or text.find("pin(", pin + 1, match.start()) >= 0:
    sys.exit("views_model_shift_spoiled_scan_out: no rising delay of scan_out[8] against phy_clk")

spoiled = ",".join(f"{float(value) + 0.050:.5f}" for value in match.group(1).split(","))
text = text[:match.start(1)] + spoiled + text[match.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"scan_out[8] rising delay: {match.group(1)} ns made {spoiled} ns")
