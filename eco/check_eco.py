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
parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_rx"], help="clock ports")
parser.add_argument("--fix-nets", help="nets of a metal fix, whose wires are reported")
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
# The tree is traced from the clock ports through buffers, inverters, delay cells and clock gates,
# whatever type each net is given. Any other cell on a traced net is a sink. A leaf buffer drives
# at least one sink.
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)")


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
    pins_of = {}
    wires = {}
    net_of = {}
    for statement in section.group(1).split(";\n"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        parts = re.split(r"\+ (?:ROUTED|NONDEFAULTRULE|USE|SOURCE|WEIGHT)\b", statement, maxsplit=1)
        pins = re.findall(r"\( (\S+) (\S+) \)", parts[0])
        pins_of[name.group(1)] = pins
        routed = statement.find("+ ROUTED")
        wires[name.group(1)] = " ".join(statement[routed:].split()) if routed >= 0 else ""
        for component, pin in pins:
            net_of[(component, pin)] = name.group(1)
    ports = [net for net, pins in pins_of.items() if any(c == "PIN" and p in args.clocks for c, p in pins)]
    if len(ports) != len(args.clocks):
        raise SystemExit(f"eco: {path} has {len(ports)} nets on the clock ports {' '.join(args.clocks)}")
    drivers = {}
    inputs = {}
    loads = {}
    sinks = {}
    queue = list(ports)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for component, pin in pins_of[net]:
            if component == "PIN" or pin in OUTPUT_PINS and drivers.get(component) == net:
                continue
            master = cells.get(component, ("", None))[0]
            if not PASSING.match(master) or pin in OUTPUT_PINS:
                sinks.setdefault(net, []).append((component, pin))
                loads.setdefault(net, []).append((component, pin))
                continue
            loads.setdefault(net, []).append((component, pin))
            inputs[component] = net
            for output in OUTPUT_PINS:
                out = net_of.get((component, output))
                if out is not None:
                    drivers[component] = out
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
    leaves = {component for component, net in drivers.items() if sinks.get(net)}
    tree_nets = set(ports) | set(drivers.values())
    return cells, drivers, inputs, loads, leaves, tree_nets, wires


# Length of a net's routed wires in microns, vias and patches aside
def wire_length(routed):
    total = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", routed):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        previous = None
        for x, y in points:
            if previous is None:
                if "*" in (x, y):
                    break
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total / 1000.0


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
    base_cells, base_drivers, base_inputs, base_loads, base_leaves, base_tree_nets, base_wires = \
        read_clock_tree(args.base)
    cells, drivers, inputs, loads, leaves, tree_nets, wires = read_clock_tree(args.revision)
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
    driver_of = {net: component for component, net in drivers.items()}
    below = 0
    for component in sorted(set(drivers) - set(base_drivers)):
        source = inputs.get(component)
        chain = set()
        while True:
            driver = driver_of.get(source)
            if driver is None or driver in chain:
                tree_failures.append(f"{component} is not below a leaf buffer")
                break
            if driver in base_leaves:
                below += 1
                break
            if driver in base_drivers:
                tree_failures.append(f"{component} hangs below {driver}, above the leaves")
                break
            chain.add(driver)
            source = inputs.get(driver)

    # Compare the wires of every net above the leaves
    # The router mends spacing next to new wires by small jogs on neighbours, so a changed wire is
    # reported with its length, and the sign-off times the tree as it is routed.
    above = {net for component, net in base_drivers.items() if component not in base_leaves}
    above |= base_tree_nets - set(base_drivers.values())
    for net in sorted(above):
        if wires.get(net) != base_wires.get(net):
            print(f"eco: net {net} above the leaves has other wires, {wire_length(base_wires.get(net, '')):.2f} um "
                  f"before and {wire_length(wires.get(net, '')):.2f} um after")
    rerouted = sorted(net for net in base_wires if net in wires and wires[net] != base_wires[net])
    leaf_resized = sum(1 for component in base_leaves
                       if component in cells and cells[component][0] != base_cells[component][0])
    print(f"eco: clock tree of {len(base_drivers)} cells, {len(base_leaves)} of them leaf buffers, "
          f"{len(above)} nets above the leaves; {leaf_resized} leaf buffers resized, {below} new cells below "
          f"the leaves")
    print(f"eco: {len(rerouted)} nets of the base have other wires"
          + (f", such as {rerouted[0]}" if rerouted else ""))
    if args.fix_nets:
        with open(args.fix_nets) as handle:
            fix_nets = {line.strip() for line in handle if line.strip()}
        moved = sorted(fix_nets & set(rerouted))
        print(f"eco: {len(moved)} of the fix's {len(fix_nets)} nets have other wires"
              + (f": {' '.join(moved)}" if moved else ""))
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
