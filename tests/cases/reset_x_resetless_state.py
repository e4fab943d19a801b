#!/usr/bin/env python3
# ============================================================================
# reset_x_resetless_state.py
# Bad reset case: a code port state flop without reset
# ============================================================================

# Bit 1 of the code port's transfer state has its RESET_B tied high. The port
# holds its state while idle, so the bit, and ahbc_hreadyout behind it, stay
# unknown after reset. With bit 0 or bit 3 of the synthesized state made
# reset-less instead, every output stays known, so neither shows the fault.

import re
import sys

FLOP = "\\u_ahbc.state[1]_reg "


def main():
    netlist_in, netlist_out = sys.argv[1:3]
    with open(netlist_in) as handle:
        text = handle.read()
    start = text.find(" " + FLOP + " (")
    if start < 0:
        sys.exit(f"{netlist_in}: no instance {FLOP.strip()}")
    end = text.index(";", start)
    cell, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"{netlist_in}: {FLOP.strip()} has {count} RESET_B connections")
    with open(netlist_out, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"RESET_B of {FLOP.strip()} tied high")


if __name__ == "__main__":
    main()
