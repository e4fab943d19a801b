#!/usr/bin/env python3
# ============================================================================
# scan_shift_swapped_neighbours.py
# Bad scan case: two chain neighbours swap their SCD nets
# ============================================================================

# The second and third flops of chain 0 exchange the nets on their SCD pins,
# so the second flop shifts into itself and chain 0 is one flop short. A
# plain exchange of two flops' places in a chain would shift the same bits
# and pass.

import re
import sys


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " " if re.search(r"[^\w]", name) else name


def main():
    netlist_in, order_path, netlist_out = sys.argv[1:4]
    with open(order_path) as handle:
        chain = [line.split()[2] for line in handle if line.split()[0] == "0"]
    if len(chain) < 3:
        sys.exit(f"{order_path}: chain 0 has {len(chain)} flops, 3 are needed")
    with open(netlist_in) as handle:
        text = handle.read()

    pins = []
    for name in chain[1:3]:
        start = text.find(" " + verilog_name(name) + " (")
        if start < 0:
            sys.exit(f"{netlist_in}: no instance {name}")
        end = text.index(";", start)
        match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
        if not match:
            sys.exit(f"{netlist_in}: {name} has no SCD connection")
        pins.append(match)

    first, second = sorted(pins, key=lambda match: match.start())
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    with open(netlist_out, "w") as handle:
        handle.write(text)
    print(f"swapped SCD of {chain[1]} and {chain[2]}")


if __name__ == "__main__":
    main()
