# ============================================================================
# check_views_antennas.py
# Antenna figures of the abstract against the database
# ============================================================================

import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--pins", required=True, help="pins for the chip top, written here")
args = parser.parse_args()

faults = []


def fail(text):
    faults.append(text)
    print(f"FAIL: {text}")


# ----------------------------------------------------------------------------
# Database side
# ----------------------------------------------------------------------------
# Each pin's gates, drivers and diodes are found by cell type and direction,
# and their areas are read from the cells' own LEF. A partial metal or cut
# area must lie between the largest shape of the net on that layer and the
# sum of its shapes, which counts overlaps twice.
tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
square = float(block.getDbUnitsPerMicron()) ** 2

expected = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gate = diffusion = 0.0
    gates = diodes = drivers = 0
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        kind = mterm.getMaster().getType()
        if kind == "CORE_ANTENNACELL":
            diodes += 1
            diffusion += sum(value for value, _ in mterm.getDiffArea())
        elif mterm.getIoType() == "OUTPUT":
            drivers += 1
            diffusion += sum(value for value, _ in mterm.getDiffArea())
        elif mterm.getIoType() == "INPUT":
            gates += 1
            if mterm.hasDefaultAntennaModel():
                gate += sum(value for value, _ in mterm.getDefaultAntennaModel().getGateArea())
    pin_area = {}
    bounds = {}

    def add_shape(layer, dx, dy):
        area = dx * dy / square
        low, high = bounds.get(layer, (0.0, 0.0))
        bounds[layer] = (max(low, area), high + area)

    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            name = box.getTechLayer().getName()
            pin_area[name] = pin_area.get(name, 0.0) + box.getDX() * box.getDY() / square
            add_shape(name, box.getDX(), box.getDY())
    wire = net.getWire() if net else None
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    for box in via.getBoxes():
                        add_shape(box.getTechLayer().getName(), box.getDX(), box.getDY())
                else:
                    box = shape.shape.getBox()
                    add_shape(shape.shape.getTechLayer().getName(), box.dx(), box.dy())
    x_centre = sum((box.xMin() + box.xMax()) / 2 for bpin in bterm.getBPins() for box in bpin.getBoxes())
    expected[bterm.getName()] = dict(direction=bterm.getIoType(), gate=gate, gates=gates, diffusion=diffusion,
                                     diodes=diodes, drivers=drivers, bounds=bounds, pin_area=pin_area,
                                     x=x_centre, north=bterm.getBBox().yMax() == block.getDieArea().yMax())

# ----------------------------------------------------------------------------
# Abstract side
# ----------------------------------------------------------------------------
# Gate and diffusion areas as OpenROAD's LEF reader holds them, and the
# partial metal and cut areas from the text, which the reader keeps but
# does not return.
abstract_db = odb.dbDatabase.create()
odb.read_lef(abstract_db, args.tech_lef)
library = odb.read_lef(abstract_db, args.lef)
master = library.findMaster(block.getName()) if library else None
if master is None:
    print(f"FAIL: {args.lef} has no macro {block.getName()}")
    sys.exit(1)
abstract_tech = abstract_db.getTech()

with open(args.lef) as handle:
    text = handle.read()
partial = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    areas = partial.setdefault(match.group(1), {})
    for kind, value, layer in re.findall(r"ANTENNAPARTIAL(METAL|CUT)AREA\s+(\S+)\s+LAYER\s+(\S+)\s*;",
                                         match.group(2)):
        areas[layer] = float(value)

for name, pin in sorted(expected.items()):
    mterm = master.findMTerm(name)
    if mterm is None:
        fail(f"pin {name} is missing from the abstract")
        continue
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(value for value, _ in mterm.getDefaultAntennaModel().getGateArea())
    diffusion = sum(value for value, _ in mterm.getDiffArea())
    if abs(gate - pin["gate"]) > 1e-4:
        fail(f"pin {name} gate area {gate:.4f} um2 in the abstract, {pin['gate']:.4f} um2 behind "
             f"{pin['gates']} inputs in the database")
    if abs(diffusion - pin["diffusion"]) > 1e-4:
        fail(f"pin {name} diffusion area {diffusion:.4f} um2 in the abstract, {pin['diffusion']:.4f} um2 of "
             f"{pin['drivers']} drivers and {pin['diodes']} diodes in the database")
    areas = partial.get(name, {})
    for layer, (largest, total) in sorted(pin["bounds"].items()):
        kind = "cut" if abstract_tech.findLayer(layer).getType() == "CUT" else "metal"
        if layer not in areas:
            fail(f"pin {name} has no partial {kind} area on {layer}, where its net is routed")
        elif not largest - 1e-4 <= areas[layer] <= total + 1e-4:
            fail(f"pin {name} partial {kind} area {areas[layer]:.4f} um2 on {layer} lies outside "
                 f"{largest:.4f} to {total:.4f} um2, its largest shape and the sum of its shapes")
    for layer in sorted(set(areas) - set(pin["bounds"])):
        fail(f"pin {name} has a partial area on {layer}, where its net has no shape")
    for layer, area in pin["pin_area"].items():
        if areas.get(layer, 0.0) < area - 1e-4:
            fail(f"pin {name} partial metal area {areas.get(layer, 0.0):.4f} um2 on {layer} is below its "
                 f"own shape's {area:.4f} um2")

# ----------------------------------------------------------------------------
# Pins for the chip top
# ----------------------------------------------------------------------------
# The westmost pins of the north edge of each kind, from the database.
def westmost(test):
    names = sorted((pin["x"], name) for name, pin in expected.items() if pin["north"] and test(pin))
    return [name for _, name in names]


plain_inputs = westmost(lambda pin: pin["direction"] == "INPUT" and pin["gates"] and not pin["diodes"])
diode_inputs = westmost(lambda pin: pin["direction"] == "INPUT" and pin["gates"] and pin["diodes"])
outputs = westmost(lambda pin: pin["direction"] == "OUTPUT" and pin["drivers"] == 1 and not pin["gates"])
if len(plain_inputs) < 2 or not diode_inputs or not outputs:
    fail("the north edge lacks two plain inputs, an input with a diode or an output for the chip top")
else:
    with open(args.pins, "w") as handle:
        handle.write("net\tpin\texpected\n")
        handle.write(f"long_input\t{plain_inputs[0]}\tviolation\n")
        handle.write(f"long_input_diode\t{plain_inputs[1]}\tnone\n")
        handle.write(f"long_input_inner_diode\t{diode_inputs[0]}\tnone\n")
        handle.write(f"long_output\t{outputs[0]}\tnone\n")

print(f"abstract antennas: {len(expected)} signal pins, "
      f"{sum(1 for pin in expected.values() if pin['gate'] > 0)} with gate area, "
      f"{sum(1 for pin in expected.values() if pin['diffusion'] > 0)} with diffusion area")
if faults:
    print(f"check_views antennas: {len(faults)} faults")
    sys.exit(1)
print("check_views antennas: pass")
