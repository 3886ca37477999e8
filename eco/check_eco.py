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
parser.add_argument("--clock-tree", action="store_true", help="hold the clock tree above its leaf buffers")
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


# Read the clock tree of a DEF
# A clock cell drives a clock net. Its output pin is the one that drives the net, and a sink is
# any other cell's pin on a clock net. A leaf buffer drives at least one sink.
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}


def read_clock_tree(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"eco: no COMPONENTS section in {path}")
    cells = {}
    for name, master, place in re.findall(r"^\s+- (\S+) (\S+)(.*?) ;", section.group(1), re.M):
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", place)
        cells[name] = (master, found.groups() if found else None)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"eco: no NETS section in {path}")
    nets = {}
    for statement in section.group(1).split(";\n"):
        if "+ USE CLOCK" not in statement:
            continue
        name = re.match(r"\s*- (\S+)", statement)
        header = statement.split("+ ROUTED")[0].split("+ NONDEFAULTRULE")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", header)
        nets[name.group(1)] = pins
    if not nets:
        raise SystemExit(f"eco: no clock nets in {path}")
    drivers = {}
    loads = {}
    for net, pins in nets.items():
        for component, pin in pins:
            if component == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[component] = net
            else:
                loads.setdefault(net, []).append((component, pin))
    inputs = {}
    for net, pins in loads.items():
        for component, pin in pins:
            if component in drivers:
                inputs[component] = net
    leaves = {component for component, net in drivers.items()
              if any(load not in drivers for load, pin in loads.get(net, []))}
    return cells, nets, drivers, inputs, loads, leaves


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

# Hold the clock tree above its leaf buffers
# Every clock cell above the leaves keeps its master, place, input net and loads. A leaf buffer
# keeps its place and input net and may change size. New clock cells stand only below a leaf.
if args.clock_tree:
    base_cells, base_nets, base_drivers, base_inputs, base_loads, base_leaves = read_clock_tree(args.base)
    cells, nets, drivers, inputs, loads, leaves = read_clock_tree(args.revision)
    tree_failures = []
    for component in sorted(base_drivers):
        if component not in cells:
            tree_failures.append(f"{component} is missing")
            continue
        base_master, base_place = base_cells[component]
        master, place = cells[component]
        if place != base_place:
            tree_failures.append(f"{component} moved")
        if inputs.get(component) != base_inputs.get(component):
            tree_failures.append(f"{component} has another input net")
        if component in base_leaves:
            continue
        if master != base_master:
            tree_failures.append(f"{component} changed from {base_master} to {master}")
        base_net = base_drivers[component]
        net = drivers.get(component)
        if net is None or sorted(loads.get(net, [])) != sorted(base_loads.get(base_net, [])):
            tree_failures.append(f"{component} drives other loads")
    below = 0
    for component in sorted(set(drivers) - set(base_drivers)):
        source = inputs.get(component)
        chain = set()
        while source is not None:
            driver = next((cell for cell, net in drivers.items() if net == source), None)
            if driver is None or driver in chain:
                break
            if driver in base_leaves:
                below += 1
                break
            if driver in base_drivers:
                tree_failures.append(f"{component} hangs below {driver}, above the leaves")
                break
            chain.add(driver)
            source = inputs.get(driver)
        else:
            tree_failures.append(f"{component} is on no clock net below a leaf")
    leaf_resized = sum(1 for component in base_leaves if component in cells and cells[component][0] != base_cells[component][0])
    print(f"eco: clock tree of {len(base_drivers)} cells, {len(base_leaves)} of them leaf buffers; "
          f"{leaf_resized} leaf buffers resized, {below} new cells below the leaves")
    for failure in tree_failures[:20]:
        failures.append(f"clock tree: {failure}")
    if len(tree_failures) > 20:
        failures.append(f"clock tree: {len(tree_failures) - 20} more changes above the leaves")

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
print("eco: PASS outline, rows, pins, pin order, spare cells" + (", clock tree above the leaves" if args.clock_tree else "")
      + " and instance budget")
