#!/usr/bin/env python3
# ============================================================================
# kit_update.py
# Late kit update applied to the installed IHP kit
# ============================================================================

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys


def tcl_settings(path, names):
    script = f"source {{{path}}}\n" + "".join(f"puts [list {name} ${name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"kit_update: cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}").split()
    return values


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def group_end(text, start):
    depth = 0
    index = start
    while index < len(text):
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        char = text[index]
        if char == '"':
            index = text.index('"', index + 1)
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError("unbalanced braces")


def remove_cells(text, cells, source):
    for cell in cells:
        pattern = re.compile(r'^[ \t]*cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', re.M)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit(f"kit_update: {source} has {len(found)} groups of cell {cell}, expected 1")
        start = found[0].start()
        end = group_end(text, found[0].end() - 1)
        line_end = text.find("\n", end)
        text = text[:start] + text[line_end + 1:]
        if cell in text:
            sys.exit(f"kit_update: {source} names {cell} outside its cell group")
    return text


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
# The rules number the routing layers from Metal1 upward, as the technology
# LEF lists them. A table line holds spacing, coupling, fringe and
# resistance, and only the two capacitances are raised.
def routing_levels(tech_lef):
    levels = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                levels[layer] = len(levels) + 1
            elif layer and len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return levels


SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")


def scale_rules(text, levels, scale):
    output = []
    scaled_level = False
    in_table = False
    changed = 0
    for line in text.splitlines(keepends=True):
        section = SECTION.match(line)
        if section:
            scaled_level = int(section.group(1)) in levels and section.group(2) != "RESOVER"
            in_table = False
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and scaled_level:
            words = line.split()
            if len(words) != 4:
                sys.exit(f"kit_update: unexpected table line in the extraction rules: {line.strip()}")
            words[1] = f"{float(words[1]) * scale:g}"
            words[2] = f"{float(words[2]) * scale:g}"
            line = " ".join(words) + "\n"
            changed += 1
        output.append(line)
    if not changed:
        sys.exit("kit_update: no capacitance table of the updated layers in the extraction rules")
    return "".join(output)


# ----------------------------------------------------------------------------
# Layer RC of the estimates
# ----------------------------------------------------------------------------
# set_wire_rc gives the estimate of a wire on the signal layers, which run
# mostly on Metal2 to Metal5, so it takes the same rise as those layers. A
# capacitance is a number, or an expression that starts with one, and the
# number is raised.
COMMAND = re.compile(r"^\s*(set_layer_rc|set_wire_rc)\s")
LAYER = re.compile(r"\s-layer\s+(\S+)")
CAPACITANCE = re.compile(r"(\s-capacitance\s+(?:\[expr\s*\{\s*)?)([0-9.]+(?:[eE][+-]?[0-9]+)?)")


def scale_layer_rc(text, layers, scale):
    output = []
    changed = 0
    for line in text.splitlines(keepends=True):
        command = COMMAND.match(line)
        layer = LAYER.search(line)
        capacitance = CAPACITANCE.search(line)
        if command and capacitance and (command.group(1) == "set_wire_rc" or (layer and layer.group(1) in layers)):
            value = f"{float(capacitance.group(2)) * scale:.5E}"
            line = line[:capacitance.start(2)] + value + line[capacitance.end(2):]
            changed += 1
        output.append(line)
    return "".join(output), changed


def write(manifest, path, text, source):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    manifest.append((hashlib.sha256(text.encode()).hexdigest(), path, source))
    print(f"kit_update: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings/eco.tcl")
    parser.add_argument("--flow-settings", default="flow/settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = tcl_settings(args.settings, ["banned_cells", "kit_cap_layers", "kit_cap_scale", "kit_corners",
                                            "kit_macro_corners", "kit_macros"])
    banned = settings["banned_cells"]
    layers = settings["kit_cap_layers"]
    scale = float(settings["kit_cap_scale"][0])
    pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    manifest = []

    # Views of an earlier update that this one may no longer write
    for name in ["lib", "rcx", "settings", "setRC.tcl", "manifest.txt"]:
        path = os.path.join(args.out, name)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)

    # Standard-cell Liberty without the banned cells, from the views that the
    # frozen level is built and signed off with, so that the two levels differ
    # only by the update
    for corner in settings["kit_corners"]:
        name = f"sg13g2_stdcell_{corner}.lib"
        source = os.path.join(platform, "lib", name)
        with open(source) as handle:
            text = handle.read()
        write(manifest, os.path.join(args.out, "lib", name), remove_cells(text, banned, source), source)

    # Extraction rules of every corner
    levels_by_name = routing_levels(os.path.join(platform, "lef", "sg13g2_tech.lef"))
    missing = [layer for layer in layers if layer not in levels_by_name]
    if missing:
        sys.exit(f"kit_update: no routing layer {' '.join(missing)} in the technology LEF")
    levels = {levels_by_name[layer] for layer in layers}
    rules = os.path.join(pdk, "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules")
    with open(rules) as handle:
        text = handle.read()
    write(manifest, os.path.join(args.out, "rcx", os.path.basename(rules)), scale_rules(text, levels, scale), rules)

    # Layer RC of the platform and of the flow's own settings
    source = os.path.join(platform, "setRC.tcl")
    with open(source) as handle:
        text, changed = scale_layer_rc(handle.read(), layers, scale)
    if changed != len(layers) + 2:
        sys.exit(f"kit_update: setRC.tcl has {changed} capacitances of the updated layers, expected {len(layers) + 2}")
    write(manifest, os.path.join(args.out, "setRC.tcl"), text, source)
    for source in sorted(glob.glob(os.path.join(args.flow_settings, "*.tcl"))):
        with open(source) as handle:
            text, changed = scale_layer_rc(handle.read(), layers, scale)
        if changed:
            write(manifest, os.path.join(args.out, "settings", os.path.basename(source)), text, source)

    # Run-time SRAM views, which the update leaves as they are
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import macro_views
    for macro in settings["kit_macros"]:
        for corner in settings["kit_macro_corners"]:
            name = f"{macro}_{corner}.lib"
            source = os.path.join(platform, "lib", name)
            with open(source) as handle:
                text = macro_views.LIMIT.sub(macro_views.convert, handle.read())
            write(manifest, os.path.join(args.out, "lib", name), text, source)

    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        for digest, path, source in manifest:
            handle.write(f"{digest}  {os.path.relpath(path, args.out)}  {source}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
