#!/usr/bin/env python3
# ============================================================================
# eco_kit_test.py
# Updated kit views against the installed kit
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

faults = 0


def fail(text):
    global faults
    faults += 1
    print(f"FAIL: {text}")


def tcl_settings(path, names):
    script = f"source {{{path}}}\n" + "".join(f"puts [list {name} ${name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"FAIL: cannot read {path}: {result.stderr.strip()}")
        sys.exit(1)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}").split()
    return values


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The installed view with the banned cells' groups cut out line by line must
# equal the updated one exactly.
def without_cells(lines, cells):
    kept = []
    depth = 0
    for line in lines:
        if depth == 0:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', line)
            if match and match.group(1) in cells:
                depth = line.count("{") - line.count("}")
                continue
            kept.append(line)
        else:
            depth += line.count("{") - line.count("}")
    return kept


def check_liberty(view, updated, installed, banned):
    old = read_lines(installed)
    new = read_lines(updated)
    text = "\n".join(new)
    for cell in banned:
        if not any(re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)", line) for line in old):
            fail(f"{installed} has no cell {cell}, so the ban is not tested")
        if re.search(rf"\b{cell}\b", text):
            fail(f"{view} still names the banned cell {cell}")
    expected = without_cells(old, banned)
    if expected != new:
        line = next((index for index, (a, b) in enumerate(zip(expected, new)) if a != b), min(len(expected), len(new)))
        fail(f"{view} differs from the installed view outside the banned cells (line {line + 1})")


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
def routing_levels(tech_lef):
    levels = {}
    layer = None
    for line in read_lines(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            levels[layer] = len(levels) + 1
    return levels


def raised(old, new, scale):
    old_value = float(old)
    return abs(float(new) - old_value * scale) <= 1e-5 * abs(old_value * scale)


def check_rules(view, updated, installed, levels, scale):
    old = read_lines(installed)
    new = read_lines(updated)
    if len(old) != len(new):
        fail(f"{view} has {len(new)} lines, the installed rules {len(old)}")
        return
    section = ""
    scaled = False
    in_table = False
    raised_levels = set()
    for number, (old_line, new_line) in enumerate(zip(old, new), 1):
        header = re.match(r"Metal (\d+) (\w+)", old_line)
        if header:
            section = old_line.strip()
            scaled = int(header.group(1)) in levels and header.group(2) != "RESOVER"
            in_table = False
        elif old_line.startswith("DIST count"):
            in_table = True
        elif old_line.startswith("END DIST"):
            in_table = False
        elif in_table and scaled:
            old_words = old_line.split()
            new_words = new_line.split()
            if len(new_words) != 4 or old_words[0] != new_words[0] or old_words[3] != new_words[3]:
                fail(f"{view}: {section} table changed beyond its capacitances (line {number})")
            elif not (raised(old_words[1], new_words[1], scale) and raised(old_words[2], new_words[2], scale)):
                fail(f"{view}: {section} capacitance not raised by {scale} (line {number})")
            else:
                raised_levels.add(int(section.split()[1]))
            continue
        if old_line != new_line:
            fail(f"{view}: {section or 'header'} table changed (line {number})")
    for level in sorted(levels - raised_levels):
        fail(f"{view}: no capacitance of routing level {level} was raised")


# ----------------------------------------------------------------------------
# Layer RC of the estimates
# ----------------------------------------------------------------------------
CAPACITANCE = re.compile(r"(-capacitance\s+(?:\[expr\s*\{\s*)?)([0-9.]+(?:[eE][+-]?[0-9]+)?)")


def check_layer_rc(view, updated, installed, layers, scale):
    old = read_lines(installed)
    new = read_lines(updated)
    if len(old) != len(new):
        fail(f"{view} has {len(new)} lines, the installed file {len(old)}")
        return
    expected = 0
    for number, (old_line, new_line) in enumerate(zip(old, new), 1):
        command = re.match(r"\s*(set_layer_rc|set_wire_rc)\s", old_line)
        layer = re.search(r"\s-layer\s+(\S+)", old_line)
        old_cap = CAPACITANCE.search(old_line)
        new_cap = CAPACITANCE.search(new_line)
        target = command and old_cap and (command.group(1) == "set_wire_rc" or (layer and layer.group(1) in layers))
        if not target:
            if old_line != new_line:
                fail(f"{view}: line {number} differs, and it sets no capacitance of Metal2 to Metal5")
            continue
        expected += 1
        name = f"{command.group(1)}{' -layer ' + layer.group(1) if layer else ''}"
        if not new_cap or CAPACITANCE.sub("", old_line) != CAPACITANCE.sub("", new_line):
            fail(f"{view}: {name} differs beyond its capacitance (line {number})")
        elif not raised(old_cap.group(2), new_cap.group(2), scale):
            fail(f"{view}: {name} capacitance not raised by {scale} (line {number})")
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--settings", default="flow/settings/eco.tcl")
    parser.add_argument("--flow-settings", default="flow/settings")
    args = parser.parse_args()

    settings = tcl_settings(args.settings, ["banned_cells", "kit_cap_layers", "kit_cap_scale", "kit_corners"])
    banned = settings["banned_cells"]
    layers = settings["kit_cap_layers"]
    scale = float(settings["kit_cap_scale"][0])
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    views = []
    for corner in settings["kit_corners"]:
        name = f"sg13g2_stdcell_{corner}.lib"
        views.append(("liberty", f"lib/{name}", os.path.join(platform, "lib", name)))
    views.append(("rules", "rcx/IHP_rcx_patterns.rules",
                  os.path.join(pdk, "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules")))
    views.append(("layer_rc", "setRC.tcl", os.path.join(platform, "setRC.tcl")))
    for path in sorted(glob.glob(os.path.join(args.flow_settings, "*.tcl"))):
        if any(re.match(r"\s*(set_layer_rc|set_wire_rc)\s", line) for line in read_lines(path)):
            views.append(("layer_rc", f"settings/{os.path.basename(path)}", path))

    levels_by_name = routing_levels(os.path.join(platform, "lef", "sg13g2_tech.lef"))
    levels = {levels_by_name[layer] for layer in layers if layer in levels_by_name}
    if len(levels) != len(layers):
        fail(f"the technology LEF lacks a routing layer of {' '.join(layers)}")

    for kind, view, installed in views:
        updated = os.path.join(args.kit, view)
        if not os.path.isfile(updated):
            fail(f"{view} is missing from the updated kit")
            continue
        if kind == "liberty":
            check_liberty(view, updated, installed, banned)
        elif kind == "rules":
            check_rules(view, updated, installed, levels, scale)
        else:
            count = check_layer_rc(view, updated, installed, layers, scale)
            if view == "setRC.tcl" and count is not None and count != len(layers) + 2:
                fail(f"{view}: {count} capacitances of the updated layers, expected {len(layers) + 2}")
        print(f"{view}: checked against {installed}")

    if faults:
        print(f"eco_kit_test: {faults} faults in {args.kit}")
        return 1
    print(f"eco_kit_test: pass, {len(views)} views in {args.kit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
