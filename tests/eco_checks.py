#!/usr/bin/env python3
# ============================================================================
# eco_checks.py
# ECO database against the frozen one and the specification
# ============================================================================

import argparse
import re
import subprocess
import sys

faults = 0


def fail(text):
    global faults
    faults += 1
    print(f"FAIL: {text}")


def tcl_settings(paths, names):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += "".join(f"puts [list {name} ${name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"FAIL: cannot read {' '.join(paths)}: {result.stderr.strip()}")
        sys.exit(1)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}").split()
    return values


class Census:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.macros = {}
        self.pins = {}
        self.spares = {}
        complete = False
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "dbu":
                    self.dbu = int(fields[1])
                elif fields[0] in ("die", "core"):
                    setattr(self, fields[0], [int(value) for value in fields[1:5]])
                elif fields[0] == "inst":
                    name, master, kind = fields[1:4]
                    record = (master, int(fields[4]), int(fields[5]), fields[6], fields[7],
                              int(fields[8]), int(fields[9]))
                    if kind == "cell":
                        self.cells[name] = record
                    elif kind == "macro":
                        self.macros[name] = record
                elif fields[0] == "spare":
                    if len(fields) % 2:
                        print(f"FAIL: {path}: unreadable spare line '{line.strip()}'")
                        sys.exit(1)
                    self.spares[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
                elif fields[0] == "pin":
                    self.pins.setdefault(fields[1], []).append(tuple(fields[2:7]))
                elif fields[0] == "end":
                    complete = True
        if not complete or not hasattr(self, "core"):
            print(f"FAIL: {path} is not a whole census")
            sys.exit(1)
        for shapes in self.pins.values():
            shapes.sort()

    def area(self, record):
        return record[5] * record[6] / self.dbu / self.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    settings = tcl_settings(["flow/settings/floorplan.tcl", "flow/settings/eco.tcl", "flow/settings/scan.tcl"],
                            ["banned_cells", "change_limit_pct", "hold_area_limit_pct",
                             "utilization_target", "utilization_tolerance", "scan_flop_pattern"])
    frozen = Census(args.frozen)
    eco = Census(args.eco)

    # ------------------------------------------------------------------------
    # Instance changes
    # ------------------------------------------------------------------------
    # Changes are counted in sign-off's frozen classes: standard cells added,
    # removed, resized (another master) and moved (another origin or
    # orientation), so a resized cell that also moved counts twice. Antenna
    # diodes count as added cells, which sign-off leaves out. Fill is not
    # counted, and macros and pins may not change at all.
    limit = float(settings["change_limit_pct"][0])
    added = [name for name in eco.cells if name not in frozen.cells]
    removed = [name for name in frozen.cells if name not in eco.cells]
    resized = []
    moved = []
    for name, record in eco.cells.items():
        if name not in frozen.cells:
            continue
        if record[0] != frozen.cells[name][0]:
            resized.append(name)
        if record[1:4] != frozen.cells[name][1:4]:
            moved.append(name)
    changed = len(added) + len(removed) + len(resized) + len(moved)
    if not frozen.cells:
        fail(f"no standard cell in the frozen census {args.frozen}")
        change_pct = 100.0
    else:
        change_pct = 100.0 * changed / len(frozen.cells)
    print(f"{'frozen_cells':<18} {len(frozen.cells)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{'cells_' + label:<18} {len(names)}")
    print(f"{'changed_pct':<18} {change_pct:.3f} (limit {limit:.1f})")
    if change_pct > limit:
        fail(f"instance changes {changed}, {change_pct:.3f}% of the frozen standard cells, the limit is {limit:.1f}%")

    for name, record in frozen.macros.items():
        if name not in eco.macros:
            fail(f"macro {name} is missing")
        elif eco.macros[name][:4] != record[:4]:
            fail(f"macro {name} changed from {record[:4]} to {eco.macros[name][:4]}")
    for name in eco.macros:
        if name not in frozen.macros:
            fail(f"macro {name} is not in the frozen database")
    if not frozen.macros:
        fail(f"no macro in the frozen census {args.frozen}")
    changed_pins = sorted(name for name in set(frozen.pins) | set(eco.pins) if frozen.pins.get(name) != eco.pins.get(name))
    for name in changed_pins[:10]:
        fail(f"pin {name} changed")
    if not frozen.pins:
        fail(f"no pin in the frozen census {args.frozen}")
    print(f"{'macros':<18} {len(eco.macros)}")
    print(f"{'pins_changed':<18} {len(changed_pins)} of {len(frozen.pins)}")

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------
    # The ECO must leave every spare as the frozen database placed and wired
    # it. A spare flop's SCD, SCE and Q belong to its scan chain, and its CLK
    # to the clock tree, so repairs may put buffers on those nets.
    chain_pins = {"SCD", "SCE", "Q", "CLK"}
    flop = re.compile(settings["scan_flop_pattern"][0])
    spare_faults = []
    for name in sorted(frozen.spares):
        record = frozen.cells.get(name)
        if record is None:
            spare_faults.append((name, f"spare {name} has no cell line in the frozen census"))
            continue
        if name not in eco.spares or name not in eco.cells:
            spare_faults.append((name, f"spare {name} removed"))
            continue
        now = eco.cells[name]
        if now[0] != record[0]:
            spare_faults.append((name, f"spare {name} resized from {record[0]} to {now[0]}"))
        if now[1:3] != record[1:3]:
            spare_faults.append((name, f"spare {name} moved from {record[1:3]} to {now[1:3]}"))
        if now[3] != record[3]:
            spare_faults.append((name, f"spare {name} reoriented from {record[3]} to {now[3]}"))
        free = chain_pins if flop.match(record[0]) else set()
        for pin in sorted(set(frozen.spares[name]) | set(eco.spares[name])):
            before = frozen.spares[name].get(pin, "-")
            after = eco.spares[name].get(pin, "-")
            if pin not in free and before != after:
                spare_faults.append((name, f"spare {name} pin {pin} changed from net {before} to net {after}"))
    for name, text in spare_faults[:20]:
        fail(text)
    if len(spare_faults) > 20:
        fail(f"{len(spare_faults) - 20} further spare changes")
    if not frozen.spares:
        fail(f"no spare cell in the frozen census {args.frozen}")
    changed_spares = {name for name, text in spare_faults}
    print(f"{'spares':<18} {len(frozen.spares) - len(changed_spares)} unchanged of {len(frozen.spares)}")

    # ------------------------------------------------------------------------
    # Banned cells
    # ------------------------------------------------------------------------
    banned = [(name, record[0]) for name, record in sorted(eco.cells.items()) if record[0] in settings["banned_cells"]]
    for name, master in banned[:10]:
        fail(f"banned cell {name} ({master}) is left")
    print(f"{'banned_cells':<18} {len(banned)}")

    # ------------------------------------------------------------------------
    # Hold cells
    # ------------------------------------------------------------------------
    # repair_timing -hold names each cell that it inserts hold<N>, and inserts
    # buffers and the four-stage delay gates only. A delay gate counts as a
    # hold cell under any name.
    hold_limit = float(settings["hold_area_limit_pct"][0])
    cell_area = sum(eco.area(record) for record in eco.cells.values())
    hold_area = 0.0
    hold_count = 0
    for name, record in eco.cells.items():
        named = re.search(r"(^|/)hold\d+$", name)
        delay = re.match(r"^sg13g2_dlygate4sd\d_1$", record[0])
        if named and not re.match(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$", record[0]):
            fail(f"hold cell {name} is a {record[0]}, which hold repair does not insert")
            continue
        if named or delay:
            hold_count += 1
            hold_area += eco.area(record)
    hold_pct = 100.0 * hold_area / cell_area if cell_area else 100.0
    print(f"{'hold_cells':<18} {hold_count}")
    print(f"{'hold_area_um2':<18} {hold_area:.1f}")
    print(f"{'cell_area_um2':<18} {cell_area:.1f}")
    print(f"{'hold_area_pct':<18} {hold_pct:.3f} (limit {hold_limit:.1f})")
    if not hold_count:
        fail("no hold cell found by the rule \"(^|/)hold\\d+$\"")
    if hold_pct >= hold_limit:
        fail(f"hold cells take {hold_pct:.3f}% of the standard-cell area, the limit is {hold_limit:.1f}%")

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------
    # Cells and macros over the core, held to the floorplan's target
    target = float(settings["utilization_target"][0])
    tolerance = float(settings["utilization_tolerance"][0])
    core = eco.core
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / eco.dbu / eco.dbu
    macro_area = sum(eco.area(record) for record in eco.macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"{'utilization_pct':<18} {utilization:.2f} (target {target:.1f} +- {tolerance:.1f})")
    if abs(utilization - target) > tolerance:
        fail(f"utilization {utilization:.2f}% is off the target {target:.1f}% by more than {tolerance:.1f} points")

    if faults:
        print(f"eco_checks: {faults} faults in {args.eco}")
        return 1
    print(f"eco_checks: pass, {args.eco}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
