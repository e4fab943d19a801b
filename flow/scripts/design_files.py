#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Prints the RTL file list or include folders
# ============================================================================

import glob
import json
import os
import sys


def main():
    key = sys.argv[1] if len(sys.argv) > 1 else "files"
    design = {}
    if os.path.isfile("design.json"):
        with open("design.json") as handle:
            design = json.load(handle)
    if key == "files":
        files = design.get("files") or sorted(glob.glob("rtl/*.sv"))
        print(" ".join(files))
    else:
        print(" ".join(design.get(key) or []))


if __name__ == "__main__":
    main()
