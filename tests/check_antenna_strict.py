# ============================================================================
# check_antenna_strict.py
# Verdict on the report of the strict antenna deck
# ============================================================================
# Reads the report database that the kit's antenna deck, changed so that a
# diode or a driver counts only from the metal that joins it to the gate,
# wrote for one GDS. Every rule of the deck must have its category, or the
# run did not finish. A gate that breaks a rule is named once, at its
# lowest failing layer, with its cumulative ratio and the rule's limit.
# Any such gate fails the check.

import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Category, the ratio it judges, and its place in the order of the layers.
RULES = [("Ant.a", None, 0), ("Ant.c", None, 0)]
for index, (metal, ratio) in enumerate(zip(METALS, METAL_SUMS)):
    RULES += [(f"Ant.b_{metal}", ratio, 2 * index + 1), (f"Ant.e_{metal}", ratio, 2 * index + 1)]
for index, (via, ratio) in enumerate(zip(VIAS, VIA_SUMS)):
    RULES += [(f"Ant.d_{via}", ratio, 2 * index + 2), (f"Ant.f_{via}", ratio, 2 * index + 2)]
RULES += [("Ant.g", None, 99), ("Ant.h", None, 99), ("Ant.i", None, 99)]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report database of the strict antenna deck")
parser.add_argument("--gds", required=True, help="the GDS that the deck read, for the verdict's text")
parser.add_argument("--shown", type=int, default=40, help="gates listed at most")
args = parser.parse_args()

try:
    root = ET.parse(args.report).getroot()
except FileNotFoundError:
    fail(f"no report {args.report}: the antenna deck did not run")
except ET.ParseError as error:
    fail(f"report {args.report} cannot be read: {error}")

categories = {}
section = root.find("categories")
if section is None:
    fail(f"report {args.report} has no categories")
for category in section:
    categories[category.findtext("name")] = category.findtext("description") or ""
for name, _, _ in RULES:
    if name not in categories:
        fail(f"report {args.report} has no category {name}: the antenna deck did not finish")
rules = {name: (ratio, order) for name, ratio, order in RULES}


def limit_of(name):
    found = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", categories[name])
    return found.group(1) if found else "?"


items = root.find("items")
if items is None:
    fail(f"report {args.report} has no items section")

gates = {}
count = 0
for item in items:
    count += 1
    name = (item.findtext("category") or "").strip("'")
    if name not in rules:
        fail(f"report item of unknown category {name!r}")
    values = {}
    polygon = ""
    for value in item.find("values") if item.find("values") is not None else []:
        text = value.text or ""
        found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if found:
            values[found.group(1)] = float(found.group(2))
        elif text.startswith("polygon: "):
            polygon = text[len("polygon: "):]
        else:
            fail(f"report item value {text!r} cannot be read")
    ratio_key, order = rules[name]
    ratio = values.get(ratio_key) if ratio_key else None
    if ratio_key and ratio is None:
        fail(f"report item of {name} has no value {ratio_key}")
    key = (item.findtext("cell"), polygon)
    if key not in gates or order < gates[key][0]:
        gates[key] = (order, name, ratio)

print(f"strict antenna deck on {args.gds}: {len(categories)} rules, {count} items, {len(gates)} gates")
if gates:
    for (cell, polygon), (order, name, ratio) in sorted(gates.items(), key=lambda entry: -(entry[1][2] or 0))[: args.shown]:
        figure = f"{ratio:.1f} against {limit_of(name)}" if ratio is not None else "breaks it"
        print(f"  {name}: gate {polygon} in {cell}: {figure}")
    fail(f"{len(gates)} gates break the antenna rules in {args.gds}")
print("strict antenna deck: no gate breaks a rule")
