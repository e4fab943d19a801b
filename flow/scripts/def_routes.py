#!/usr/bin/env python3
# ============================================================================
# def_routes.py
# Routed wires of DEF nets as route steps
# ============================================================================

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def statements(body):
    """Each '- NAME ... ;' statement of a section, by name."""
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        name = match.group(1)
        if name in found:
            raise ValueError(f"{name} is defined twice")
        found[name] = match.group(2)
    return found


# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# A net's routing as paths: (layer, rule, items), where rule is the net's
# non-default rule or None, and an item is ("point", x, y, ext),
# ("via", name) or ("rect", dx1, dy1, dx2, dy2). A point's ext is None
# unless the DEF gives it.
def net_paths(name, body):
    rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    rule = rule_match.group(1) if rule_match else None
    route = re.search(r"\+ (ROUTED|FIXED|COVER) (.*?)(?=\s\+ (?!ROUTED|FIXED|COVER)|$)", body, re.S)
    if not route:
        return []
    tokens = route.group(2).replace("(", " ( ").replace(")", " ) ").split()
    paths = []
    index = 0
    items = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "ROUTED", "FIXED", "COVER") or items is None:
            if token in ("NEW", "ROUTED", "FIXED", "COVER"):
                index += 1
            layer = tokens[index]
            index += 1
            path_rule = rule
            if tokens[index] == "TAPER":
                path_rule = None
                index += 1
            elif tokens[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                raise ValueError(f"{name}: {tokens[index]} is not supported")
            items = []
            paths.append((layer, path_rule, items))
            last = None
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"{name}: bad point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            items.append(("point", x, y, ext))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError(f"{name}: bad RECT")
            items.append(("rect",) + tuple(int(value) for value in tokens[index + 2:index + 6]))
            index += 7
        elif token in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
            raise ValueError(f"{name}: {token} is not supported")
        else:
            items.append(("via", token))
            index += 1
    return paths


def read_nets(path, with_pins=False):
    with open(path) as handle:
        text = handle.read()
    bodies = statements(section(text, "NETS"))
    nets = {name: net_paths(name, body) for name, body in bodies.items()}
    if not with_pins:
        return nets
    pins = {name: len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split("+", 1)[0])) for name, body in bodies.items()}
    return nets, pins


# ----------------------------------------------------------------------------
# Step files
# ----------------------------------------------------------------------------
# One line for each step, read by the metal-only ECO's Tcl procedures:
# net NAME, path LAYER RULE, point X Y [EXT], via NAME, rect DX1 DY1 DX2 DY2.
def write_steps(handle, name, paths):
    handle.write(f"net {name}\n")
    for layer, rule, items in paths:
        handle.write(f"path {layer} {rule or '-'}\n")
        for item in items:
            if item[0] == "point":
                handle.write("point {} {}{}\n".format(item[1], item[2], "" if item[3] is None else f" {item[3]}"))
            else:
                handle.write(" ".join(str(value) for value in item) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--except", dest="inverse", action="store_true",
                        help="write every routed net but those named")
    args = parser.parse_args()

    with open(args.nets) as handle:
        named = [line.strip() for line in handle if line.strip()]
    nets, pins = read_nets(args.def_path, with_pins=True)
    missing = [name for name in named if name not in nets]
    if missing:
        print(f"FAIL: {len(missing)} named nets are not in {args.def_path}: {' '.join(missing[:10])}")
        return 1
    if args.inverse:
        chosen = [name for name, paths in nets.items() if paths and name not in set(named)]
    else:
        # A net of one pin has nothing to route.
        unrouted = [name for name in named if not nets[name] and pins[name] > 1]
        if unrouted:
            print(f"FAIL: {len(unrouted)} named nets have no wires in {args.def_path}: {' '.join(unrouted[:10])}")
            return 1
        chosen = [name for name in named if nets[name]]
    with open(args.out, "w") as handle:
        for name in chosen:
            write_steps(handle, name, nets[name])
    print(f"{len(chosen)} nets written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
