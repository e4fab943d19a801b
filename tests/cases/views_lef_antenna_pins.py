# ============================================================================
# views_lef_antenna_pins.py
# Pins that the chip top routes, found in an abstract
# ============================================================================

import re
import sys


def read_pins(path):
    """Abstract text and its pins: text span, direction, x, north edge, figures."""
    with open(path) as handle:
        text = handle.read()
    height = float(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        rectangle = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if rectangle is None:
            continue
        x0, _, x1, y1 = (float(value) for value in rectangle.groups())
        pins[match.group(1)] = dict(span=match.span(2), body=body, x=(x0 + x1) / 2,
                                    north=abs(y1 - height) < 1e-3,
                                    direction=re.search(r"DIRECTION\s+(\S+)", body).group(1))
    return text, pins


def westmost(pins, direction, gate, diffusion):
    """The check's choice: the westmost north pin of a direction and kind."""
    found = sorted((pin["x"], name) for name, pin in pins.items()
                   if pin["north"] and pin["direction"] == direction
                   and ("ANTENNAGATEAREA" in pin["body"]) == gate
                   and ("ANTENNADIFFAREA" in pin["body"]) == diffusion)
    if not found:
        sys.exit(f"no north {direction.lower()} pin with gate {gate} and diffusion {diffusion}")
    return found[0][1]


def replace_body(text, pin, body):
    start, end = pin["span"]
    return text[:start] + body + text[end:]
