#!/usr/bin/env python3
# ============================================================================
# eco_kit_banned_cell_kept.py
# Bad kit case: a Liberty view that keeps the delay gates
# ============================================================================

import os
import shutil
import sys

# The slow view is the installed one again, with every banned cell in it.
kit = sys.argv[1]
name = "sg13g2_stdcell_slow_1p08V_125C.lib"
shutil.copy(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", name),
            os.path.join(kit, "lib", name))
