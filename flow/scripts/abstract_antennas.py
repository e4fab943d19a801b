# ============================================================================
# abstract_antennas.py
# Antenna figures of the abstract's signal pins
# ============================================================================

import argparse
import csv
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--lef", required=True, help="abstract without antenna figures")
parser.add_argument("--out", required=True, help="abstract with antenna figures")
parser.add_argument("--table", required=True, help="figures of each pin, CSV")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
microns = float(block.getDbUnitsPerMicron())
square = microns * microns


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def union_area(boxes):
    """Area of the union of boxes given as (x0, y0, x1, y1) in database units."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    if via is None:
        sys.exit(f"abstract antennas: a via shape without a via definition")
    centre = shape.getBox()
    x = (centre.xMin() + centre.xMax()) // 2
    y = (centre.yMin() + centre.yMax()) // 2
    origin = via.getBBox()
    dx = x - (origin.xMin() + origin.xMax()) // 2
    dy = y - (origin.yMin() + origin.yMax()) // 2
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def net_shapes(net):
    """Metal and cut boxes of the net's routing, by layer."""
    by_layer = {}
    wire = net.getWire()
    if wire is None:
        return by_layer
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                for layer, box in via_boxes(shape):
                    by_layer.setdefault(layer.getName(), (layer, []))[1].append(box)
            else:
                box = shape.getBox()
                layer = shape.getTechLayer()
                by_layer.setdefault(layer.getName(), (layer, []))[1].append(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return by_layer


# ----------------------------------------------------------------------------
# Figures of each signal pin
# ----------------------------------------------------------------------------
# Gate area sums the OXIDE1 gate areas of the cell inputs on the pin's net,
# and diffusion area the diffusion of its drivers and diodes, each from the
# cells' own LEF. Metal area is the union of the net's routing and the pin's
# own shapes on each layer, and cut area the sum of its via cuts. The
# diffusion is given on the net's highest routing layer, since a diode can
# join the pin only once that layer is made, and the gate area on no layer,
# since a gate may join below it.
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = 0.0
    diffusion = 0.0
    gates = 0
    diodes = 0
    drivers = 0
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        area = sum(value for value, _ in mterm.getDiffArea())
        if area > 0:
            diffusion += area
            if mterm.getMaster().getType() == "CORE_ANTENNACELL":
                diodes += 1
            else:
                drivers += 1
        if mterm.getIoType() == "INPUT" and mterm.hasDefaultAntennaModel():
            area = sum(value for value, _ in mterm.getDefaultAntennaModel().getGateArea())
            if area > 0:
                gate += area
                gates += 1

    shapes = net_shapes(net) if net else {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            shapes.setdefault(layer.getName(), (layer, []))[1].append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    metal = {}
    cut = {}
    top = None
    for name, (layer, boxes) in shapes.items():
        if layer.getType() == "ROUTING":
            metal[name] = (layer.getNumber(), union_area(boxes) / square)
            if top is None or layer.getNumber() > top[0]:
                top = (layer.getNumber(), name)
        elif layer.getType() == "CUT":
            cut[name] = (layer.getNumber(), sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes) / square)
        else:
            sys.exit(f"abstract antennas: {bterm.getName()} has a shape on {name}, neither metal nor cut")
    if not metal:
        sys.exit(f"abstract antennas: {bterm.getName()} has no metal")
    figures[bterm.getName()] = dict(direction=bterm.getIoType(), gate=gate, gates=gates, diffusion=diffusion,
                                    drivers=drivers, diodes=diodes, top=top[1], metal=metal, cut=cut)


# ----------------------------------------------------------------------------
# Abstract with the figures
# ----------------------------------------------------------------------------
def figure_lines(pin):
    lines = []
    for name, (_, area) in sorted(pin["metal"].items(), key=lambda item: item[1][0]):
        lines.append(f"ANTENNAPARTIALMETALAREA {area:.4f} LAYER {name} ;")
    for name, (_, area) in sorted(pin["cut"].items(), key=lambda item: item[1][0]):
        lines.append(f"ANTENNAPARTIALCUTAREA {area:.4f} LAYER {name} ;")
    if pin["diffusion"] > 0:
        lines.append(f"ANTENNADIFFAREA {pin['diffusion']:.4f} LAYER {pin['top']} ;")
    if pin["gate"] > 0:
        lines.append("ANTENNAMODEL OXIDE1 ;")
        lines.append(f"ANTENNAGATEAREA {pin['gate']:.4f} ;")
    return lines


with open(args.lef) as handle:
    source = handle.read().splitlines()
if any("ANTENNA" in line for line in source):
    sys.exit(f"abstract antennas: {args.lef} already holds antenna figures")

output = []
done = set()
pin = None
for line in source:
    match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
    if match:
        pin = match.group(1)
    output.append(line)
    if pin in figures and pin not in done and re.match(r"^\s*USE\s+SIGNAL\s*;\s*$", line):
        indent = re.match(r"^(\s*)", line).group(1)
        output.extend(indent + text for text in figure_lines(figures[pin]))
        done.add(pin)
missing = sorted(set(figures) - done)
if missing:
    sys.exit(f"abstract antennas: {len(missing)} signal pins without a USE SIGNAL line, first {missing[0]}")

with open(args.out, "w") as handle:
    handle.write("\n".join(output) + "\n")

# ----------------------------------------------------------------------------
# Table of figures
# ----------------------------------------------------------------------------
layers = sorted({(number, name) for pin in figures.values() for name, (number, _) in
                 list(pin["metal"].items()) + list(pin["cut"].items())})
with open(args.table, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["pin", "direction", "gates", "gate_um2", "drivers", "diodes", "diffusion_um2",
                     "diffusion_layer"] + [f"{name}_um2" for _, name in layers])
    for name in sorted(figures):
        pin = figures[name]
        areas = {**pin["metal"], **pin["cut"]}
        writer.writerow([name, pin["direction"].lower(), pin["gates"], f"{pin['gate']:.4f}", pin["drivers"],
                         pin["diodes"], f"{pin['diffusion']:.4f}", pin["top"] if pin["diffusion"] > 0 else ""]
                        + [f"{areas[layer][1]:.4f}" if layer in areas else "" for _, layer in layers])
print(f"abstract antennas: {len(figures)} signal pins, "
      f"{sum(1 for pin in figures.values() if pin['gate'] > 0)} with gate area, "
      f"{sum(1 for pin in figures.values() if pin['diffusion'] > 0)} with diffusion area")
