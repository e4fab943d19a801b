# ============================================================================
# pin_picture.py
# A picture of the streamed GDS round one macro pin
# ============================================================================
# The pin's place comes from the final DEF's component and the macro's LEF,
# so the window follows the layout that the GDS was streamed from.

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="LEF of the macro")
parser.add_argument("--inst", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=float, default=30.0, help="window width, um")
parser.add_argument("--height", type=float, default=20.0, help="window height, um")
parser.add_argument("--layers", nargs="+", default=["1/0", "8/0", "19/0", "10/0"],
                    help="layer/datatype pairs shown, the rest hidden")
args = parser.parse_args()

lef = open(args.lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not size:
    fail(f"no SIZE in {args.lef}")
macro_w, macro_h = float(size.group(1)), float(size.group(2))
pin = re.search(r"^\s*PIN\s+" + re.escape(args.pin) + r"\s*\n(.*?)^\s*END\s+" + re.escape(args.pin), lef, re.M | re.S)
if not pin:
    fail(f"no pin {args.pin} in {args.lef}")
rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(1))
if not rect:
    fail(f"pin {args.pin} has no RECT")
px = (float(rect.group(1)) + float(rect.group(3))) / 2
py = (float(rect.group(2)) + float(rect.group(4))) / 2

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail(f"no UNITS in {args.def_file}")
dbu = float(units.group(1))
component = re.search(
    r"^\s*-\s+" + re.escape(args.inst).replace(r"\.", r"\\?\.") + r"\s+\S+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
    text, re.M | re.S)
if not component:
    fail(f"no component {args.inst} in {args.def_file}")
x0, y0 = int(component.group(1)) / dbu, int(component.group(2)) / dbu
orient = component.group(3)
if orient == "N":
    x, y = x0 + px, y0 + py
elif orient == "FS":
    x, y = x0 + px, y0 + macro_h - py
elif orient == "S":
    x, y = x0 + macro_w - px, y0 + macro_h - py
elif orient == "FN":
    x, y = x0 + macro_w - px, y0 + py
else:
    fail(f"orientation {orient} of {args.inst} is not handled")
# The window stands off the pin edge, into the rows.
inward = 1 if orient in ("N", "FN") else -1
centre_y = y - inward * (args.height / 2 - 4.0)
box = db.DBox(x - args.width / 2, centre_y - args.height / 2, x + args.width / 2, centre_y + args.height / 2)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.lyp)
view.max_hier()
shown = set(args.layers)
for layer in view.each_layer():
    layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in shown
view.zoom_box(box)
view.save_image(args.png, 1200, int(1200 * box.height() / box.width()))
print(f"pin picture: {args.inst}/{args.pin} at ({x:.2f}, {y:.2f}) um, window {box}")
