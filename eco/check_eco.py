#!/usr/bin/env python3
# ECO frozen items and instance budget

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="routed base DEF")
parser.add_argument("--revision", required=True, help="the revision's DEF")
parser.add_argument("--rounds", nargs="+", required=True, help="change report of each round")
parser.add_argument("--budget", type=int, required=True, help="instances that all rounds may touch")
parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
args = parser.parse_args()
failures = []


# Read the outline, rows and pins of a DEF
def read_def(path):
    die = None
    rows = []
    pins = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if match:
        die = match.group(1).split()
    rows = re.findall(r"^ROW \S+ \S+ (\d+ \d+ \S+ DO \d+ BY \d+ STEP \d+ \d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"eco: no PINS section in {path}")
    order = []
    for entry in section.group(2).split(";\n"):
        entry = " ".join(entry.split())
        name = re.match(r"- (\S+)", entry)
        if not name:
            continue
        if name.group(1) in pins:
            continue
        shapes = " ".join(re.findall(r"\+ (?:LAYER|PLACED|FIXED) [^+]*", entry))
        pins[name.group(1)] = shapes
        order.append(name.group(1))
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"eco: {path} declares {section.group(1)} pins and lists {len(pins)}")
    if die is None or not rows:
        raise SystemExit(f"eco: no outline or rows in {path}")
    return die, rows, pins, order


# Read the spare cells of a DEF with their placement and the nets on their pins
def read_spares(path):
    with open(path) as handle:
        text = handle.read()
    prefix = re.escape(args.spare_prefix)
    cells = dict(re.findall(r"^\s+- (" + prefix + r"\S+) (\S+ .*?) ;", text, re.M))
    nets = set()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"eco: no NETS section in {path}")
    for statement in section.group(1).split(";\n"):
        if args.spare_prefix not in statement:
            continue
        name = re.match(r"\s*- (\S+)", statement)
        for component, pin in re.findall(r"\( (" + prefix + r"\S+) (\S+) \)", statement):
            nets.add((component, pin, name.group(1) if name else ""))
    if not cells:
        raise SystemExit(f"eco: no spare cells named {args.spare_prefix}* in {path}")
    return cells, nets


base_die, base_rows, base_pins, base_order = read_def(args.base)
die, rows, pins, order = read_def(args.revision)
print(f"eco: base {len(base_pins)} pins, {len(base_rows)} rows; revision {len(pins)} pins, {len(rows)} rows")

# Compare the outline and rows
if die != base_die:
    failures.append(f"outline: die {' '.join(die)} differs from the base's {' '.join(base_die)}")
if rows != base_rows:
    failures.append(f"outline: the core rows differ ({len(rows)} against {len(base_rows)})")

# Compare pins and their order along each edge
for name in sorted(set(base_pins) | set(pins)):
    if name not in pins:
        failures.append(f"pins: {name} is missing")
    elif name not in base_pins:
        failures.append(f"pins: {name} is new")
    elif pins[name] != base_pins[name]:
        failures.append(f"pins: {name} moved or changed shape")
if order != base_order:
    failures.append("pin order: the pins are listed in another order")

# Compare the spare cells
# The rounds leave the reserve as the base placed it, so a later fix can be planned from either.
base_spares, base_spare_nets = read_spares(args.base)
spares, spare_nets = read_spares(args.revision)
changed = sorted(name for name in set(base_spares) | set(spares) if base_spares.get(name) != spares.get(name))
changed += sorted({entry[0] for entry in base_spare_nets ^ spare_nets} - set(changed))
if changed:
    failures.append(f"spares: {len(changed)} spare cells changed, such as {changed[0]}")
print(f"eco: base {len(base_spares)} spare cells; revision {len(spares)}, {len(changed)} changed")

# Hold the budget to 3% of the base's function
# Every placed instance counts but fill cells and spares.
with open(args.base) as handle:
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", handle.read(), re.M | re.S)
if not section:
    raise SystemExit(f"eco: no COMPONENTS section in {args.base}")
components = re.findall(r"^\s+- (\S+) (\S+) ", section.group(1), re.M)
function = sum(1 for name, master in components
               if not name.startswith(args.spare_prefix) and not master.startswith("sg13g2_fill_"))
allowed = int(0.03 * function)
print(f"eco: base function instances {function}, 3% is {allowed}, budget given {args.budget}")
if args.budget > allowed:
    failures.append(f"budget: {args.budget} is over 3% of the base's {function} instances ({allowed})")

# Add up the instances that the rounds touched
touched = 0
for path in args.rounds:
    with open(path) as handle:
        first = handle.readline()
    match = re.search(r"(\d+) resized, (\d+) added, (\d+) moved, (\d+) removed", first)
    if not match:
        raise SystemExit(f"eco: no change counts in {path}")
    resized, added, moved, removed = (int(value) for value in match.groups())
    touched += resized + added + moved
    print(f"eco: {path}: {resized} resized, {added} added, {moved} moved, {removed} removed")
if touched > args.budget:
    failures.append(f"budget: the rounds touched {touched} instances, over {args.budget}")
print(f"eco: {touched} instances touched in {len(args.rounds)} rounds, budget {args.budget}")

for failure in failures:
    print(f"eco: FAIL {failure}")
if failures:
    sys.exit(1)
print("eco: PASS outline, rows, pins, pin order, spare cells and instance budget")
