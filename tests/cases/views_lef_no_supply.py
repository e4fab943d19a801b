#!/usr/bin/env python3
# ============================================================================
# views_lef_no_supply.py
# Bad abstract case: the VDD pin left out
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

spoiled, count = re.subn(r"\n  PIN VDD\n.*?\n  END VDD\n", "\n", text, flags=re.DOTALL)
if count != 1:
    sys.exit(f"views_lef_no_supply: found {count} VDD pins, not one")
with open(target, "w") as handle:
    handle.write(spoiled)
