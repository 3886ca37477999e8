#!/usr/bin/env python3
# Spares that the fix's route could not reach

"""Spares near the router's violations on the fix's nets, to be left out of the next attempt."""

import argparse
import re
import sys

NEAR_UM = 5.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--exclude", required=True)
    parser.add_argument("--changed", required=True)
    options = parser.parse_args()

    # Set aside violations between held nets alone
    # The widened shapes that keep the clock nets' spacing overlap their neighbours in the scratch
    # layout, and the held nets keep their base wires in the fixed layout anyway.
    changed = {line.strip().replace("\\", "") for line in open(options.changed) if line.strip()}
    boxes = []
    held = 0
    text = open(options.drc).read()
    for violation in re.split(r"(?m)^violation type: ", text)[1:]:
        sources = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", violation)}
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", violation)
        if not match:
            print("unreached: FAIL a violation without a box")
            return 1
        if not sources & changed:
            held += 1
            continue
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        boxes.append(((x1 + x2) / 2, (y1 + y2) / 2))
    print(f"unreached: {held} violations between held nets alone, left aside")
    if not boxes:
        print("unreached: the fix's nets routed with no violation")
        return 0

    spares = []
    for line in open(options.used):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        spares.append((fields[2], float(fields[4]), float(fields[5])))
    if not spares:
        print("unreached: FAIL no used spares listed")
        return 1

    # Leave out each used spare by a violation and ask for another attempt (exit 3)
    # A violation near no used spare cannot be mended that way.
    leave_out = set()
    for x, y in boxes:
        near = [name for name, sx, sy in spares if abs(sx - x) + abs(sy - y) <= NEAR_UM]
        if not near:
            print(f"unreached: FAIL violation at ({x:.2f}, {y:.2f}) is near no used spare")
            return 1
        leave_out.update(near)
    with open(options.exclude, "a") as handle:
        for name in sorted(leave_out):
            handle.write(name + "\n")
            print(f"unreached: {name} left out for the next attempt")
    return 3


if __name__ == "__main__":
    sys.exit(main())
