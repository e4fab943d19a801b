#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Timing model against the block's own port timing
# ============================================================================

import argparse
import sys

HEADER = ["port", "clock", "quantity", "transition", "ns"]
QUANTITIES = ["setup", "hold", "latest", "earliest"]


def read_timing(path):
    timing = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"FAIL: {path} has no port timing header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[2] not in QUANTITIES or fields[3] not in ("rise", "fall"):
            sys.exit(f"FAIL: {path}:{number}: unparsed line '{line}'")
        try:
            value = float(fields[4])
        except ValueError:
            sys.exit(f"FAIL: {path}:{number}: unparsed value '{fields[4]}'")
        key = tuple(fields[:4])
        if key in timing:
            sys.exit(f"FAIL: {path}:{number}: {' '.join(key)} given twice")
        timing[key] = value
    if not timing:
        sys.exit(f"FAIL: {path} holds no port timing")
    return timing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", required=True, help="the block's own port timing")
    parser.add_argument("--model", required=True, help="the model's port timing")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    block = read_timing(args.block)
    model = read_timing(args.model)
    faults = []

    # Arcs on one side only
    for key in sorted(block.keys() - model.keys()):
        faults.append(f"{' '.join(key)}: the block has {block[key]:.5f} ns, the model no arc")
    for key in sorted(model.keys() - block.keys()):
        faults.append(f"{' '.join(key)}: the model has {model[key]:.5f} ns, the block no path")

    # Differences, model minus block
    worst = {}
    counts = {quantity: 0 for quantity in QUANTITIES}
    for key in sorted(block.keys() & model.keys()):
        quantity = key[2]
        counts[quantity] += 1
        difference = (model[key] - block[key]) * 1000.0
        if quantity not in worst or abs(difference) > abs(worst[quantity][0]):
            worst[quantity] = (difference, key)
        if abs(difference) > args.tolerance_ps:
            faults.append(f"{' '.join(key)}: model {model[key]:.5f} ns, block {block[key]:.5f} ns, "
                          f"{difference:+.1f} ps over {args.tolerance_ps:g} ps")

    print(f"mode {args.mode}, corner {args.corner}, tolerance {args.tolerance_ps:g} ps, "
          "difference is model minus block")
    print(f"{'quantity':<10} {'arcs':>5} {'worst ps':>9}  port")
    for quantity in QUANTITIES:
        if quantity in worst:
            difference, key = worst[quantity]
            print(f"{quantity:<10} {counts[quantity]:>5} {difference:>+9.2f}  {key[0]} {key[1]} {key[3]}")
        else:
            print(f"{quantity:<10} {0:>5} {'-':>9}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if not worst:
        print("FAIL: no arc is common to the model and the block")
        return 1
    if faults:
        print(f"check_views {args.mode} {args.corner}: {len(faults)} faults")
        return 1
    print(f"check_views {args.mode} {args.corner}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
