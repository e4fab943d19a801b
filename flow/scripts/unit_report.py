#!/usr/bin/env python3
# ============================================================================
# unit_report.py
# Cells, flops and area for each unit of a synthesis
# ============================================================================

import json
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    module = modules[name]
    cells = flops = 0
    for cell_type, count in module["num_cells_by_type"].items():
        child = "\\" + cell_type
        if child in modules:
            child_cells, child_flops = totals(modules, child, memo)
            cells += count * child_cells
            flops += count * child_flops
        else:
            cells += count
            flops += count if FLOP.match(cell_type) else 0
    memo[name] = (cells, flops)
    return memo[name]


def main():
    source, top, target = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        modules = json.load(handle)["modules"]
    memo = {}
    top_module = modules["\\" + top]
    rows = []
    for cell_type, count in sorted(top_module["num_cells_by_type"].items()):
        child = "\\" + cell_type
        if child not in modules:
            continue
        cells, flops = totals(modules, child, memo)
        unit = cell_type.split("$", 1)[1].split(".", 1)[1] if "$" in cell_type else cell_type
        module = cell_type.split("$", 1)[0]
        rows.append((unit, module, cells, flops, modules[child]["area"]))
    cells, flops = totals(modules, "\\" + top, memo)
    with open(target, "w") as handle:
        handle.write(f"{'instance':<20} {'module':<16} {'cells':>8} {'flops':>7} {'area_um2':>12}\n")
        for unit, module, unit_cells, unit_flops, area in rows:
            handle.write(f"{unit:<20} {module:<16} {unit_cells:>8} {unit_flops:>7} {area:>12.0f}\n")
        handle.write(f"{'total':<20} {top:<16} {cells:>8} {flops:>7} {top_module['area']:>12.0f}\n")
    with open(target) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
