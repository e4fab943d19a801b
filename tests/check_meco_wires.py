#!/usr/bin/env python3
# ============================================================================
# check_meco_wires.py
# Wiring of the metal-only ECO against its start
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from def_routes import net_paths, section, statements  # noqa: E402

faults = 0


def fail(text):
    global faults
    faults += 1
    print(f"FAIL: {text}")


# ----------------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------------
def technology(path):
    with open(path) as handle:
        text = handle.read()
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)", text, re.M)
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        vias[name] = list(dict.fromkeys(re.findall(r"^\s*LAYER (\S+)", body, re.M)))
    return [name for name, kind in layers], vias


def block_vias(text):
    vias = {}
    for name, body in statements(section(text, "VIAS")).items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if not match:
            raise ValueError(f"block via {name} has no LAYERS")
        vias[name] = list(match.groups())
    return vias


# ----------------------------------------------------------------------------
# A DEF's nets
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.vias = block_vias(text)
        self.pins = {}
        self.paths = {}
        for name, body in statements(section(text, "NETS")).items():
            head = body.split("+", 1)[0]
            self.pins[name] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            self.paths[name] = net_paths(name, body)
        self.special = {name: " ".join(body.split()) for name, body in statements(section(text, "SPECIALNETS")).items()}
        self.components = {name: " ".join(body.split()) for name, body in statements(section(text, "COMPONENTS")).items()}
        self.ports = {name: " ".join(body.split()) for name, body in statements(section(text, "PINS")).items()}


def canonical(paths):
    return sorted((layer, rule or "", tuple(items)) for layer, rule, items in paths)


# Every shape of the paths on each layer. A via counts on its cut and on
# both metal layers.
def layer_shapes(paths, vias):
    shapes = collections.Counter()
    for layer, rule, items in paths:
        points = [item for item in items if item[0] == "point"]
        for first, second in zip(points, points[1:]):
            shapes[(layer, "wire", rule or "", first[1:], second[1:])] += 1
        last = None
        for item in items:
            if item[0] == "point":
                last = item[1:3]
            elif item[0] == "rect":
                shapes[(layer, "rect", last, item[1:])] += 1
            else:
                if item[1] not in vias:
                    raise ValueError(f"via {item[1]} is not defined")
                for via_layer in vias[item[1]]:
                    shapes[(via_layer, "via", item[1], last)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the patched database")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", help="layer table to write")
    parser.add_argument("--released", help="held nets that the route released and routed again, one a line")
    args = parser.parse_args()
    released = set()
    if args.released:
        with open(args.released) as handle:
            released = {line.strip().replace("\\", "") for line in handle if line.strip()}

    order, tech_vias = technology(args.tech_lef)
    start = Layout(args.start)
    final = Layout(args.final)

    # Cells, ports and supplies
    for kind, before, after in (("cell", start.components, final.components), ("port", start.ports, final.ports),
                                ("supply net", start.special, final.special)):
        for name in sorted(set(before) | set(after)):
            if before.get(name) != after.get(name):
                fail(f"{kind} {name} differs from the start")

    # Untouched nets keep every wire and via
    touched = sorted(name for name in set(start.pins) | set(final.pins) if start.pins.get(name) != final.pins.get(name))
    untouched = sorted(set(start.pins) & set(final.pins) - set(touched))
    released_found = sorted(name for name in untouched if name.replace("\\", "") in released)
    if len(released_found) != len(released):
        fail(f"{len(released)} released nets listed, {len(released_found)} found among the untouched nets")
    untouched = [name for name in untouched if name not in released_found]
    touched = sorted(touched + released_found)
    changed = 0
    for name in untouched:
        if canonical(start.paths[name]) != canonical(final.paths[name]):
            changed += 1
            vias = {**tech_vias, **start.vias, **final.vias}
            difference = layer_shapes(start.paths[name], vias)
            difference.subtract(layer_shapes(final.paths[name], vias))
            layers = sorted({shape[0] for shape, count in difference.items() if count}, key=lambda layer: order.index(layer))
            fail(f"untouched net {name} was rerouted ({' '.join(layers) or 'same shapes in another order'})")
    print(f"untouched nets compared: {len(untouched)}, rerouted: {changed}")
    print(f"touched nets: {len(touched)}, released neighbours among them: {len(released_found)}"
          + (f" ({' '.join(released_found)})" if released_found else ""))

    # Shapes of the touched nets by layer
    removed = collections.Counter()
    added = collections.Counter()
    for name in touched:
        before = layer_shapes(start.paths.get(name, []), {**tech_vias, **start.vias})
        after = layer_shapes(final.paths.get(name, []), {**tech_vias, **final.vias})
        for shape, count in (before - after).items():
            removed[shape[0]] += count
        for shape, count in (after - before).items():
            added[shape[0]] += count
    lines = [f"{'layer':<12} {'removed':>8} {'added':>8}  changed"]
    for layer in order:
        lines.append(f"{layer:<12} {removed[layer]:>8} {added[layer]:>8}  {'yes' if removed[layer] or added[layer] else 'no'}")
    used = [layer for layer in order if removed[layer] or added[layer]]
    lines.append(f"changed layers: {' '.join(used)}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if faults:
        print(f"FAIL: {faults} faults")
        return 1
    print("metal-only wiring: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
