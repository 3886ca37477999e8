#!/usr/bin/env python3
# Fixed layout from the patched DEF and the fix's routes

"""Fixed DEF from the patched DEF and the scratch routes, held to the base."""

import argparse
import re
import sys


def fail(message):
    print(f"splice: FAIL {message}")
    sys.exit(1)


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}")
    return start, end


def statements(text, name):
    start, end = section(text, name)
    found = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S):
        found[statement.split()[1]] = statement.strip()
    return found


def connections(statement):
    head = statement.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def elements(statement):
    body = statement.strip()[:-1].strip()
    routed = body.find("+ ROUTED")
    if routed < 0:
        return []
    return [item.strip() for item in re.split(r"\+ ROUTED |\bNEW ", body[routed:]) if item.strip()]


def via_layer(name):
    match = re.match(r"(?:Top)?Via\d", name)
    if not match:
        fail(f"via {name} of no known cut layer")
    return match.group(0)


# Sum a net's wire by layer and count its vias
def measure(items, units):
    lengths = {}
    vias = {}
    for item in items:
        layer = item.split()[0]
        points = []
        x = y = None
        for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if "RECT" in item:
            lengths.setdefault(layer, 0.0)
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
        via = re.search(r"\)\s+((?:Top)?Via\w*)\s*$", item)
        if via:
            cut = via_layer(via.group(1))
            vias[cut] = vias.get(cut, 0) + 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--held", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    held = set(options.held.split())
    changed = [line.strip() for line in open(options.changed) if line.strip()]
    base_text = open(options.base).read()
    patched_text = open(options.patched).read()
    routed_text = open(options.routed).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", patched_text, re.M).group(1))

    # The cells and their places stay as in the base
    base_start, base_end = section(base_text, "COMPONENTS")
    patched_start, patched_end = section(patched_text, "COMPONENTS")
    if base_text[base_start:base_end] != patched_text[patched_start:patched_end]:
        fail("the components differ from the base")
    print("splice: components equal to the base")

    # Every untouched net keeps its connections and wires
    base_nets = statements(base_text, "NETS")
    patched_nets = statements(patched_text, "NETS")
    routed_nets = statements(routed_text, "NETS")
    untouched = [name for name in patched_nets if name not in changed]
    differing = [name for name in untouched if base_nets.get(name) != patched_nets[name]]
    if differing:
        fail(f"{len(differing)} untouched nets differ from the base, such as {differing[0]}")
    print(f"splice: {len(untouched)} untouched nets equal to the base")
    for section_name in ("SPECIALNETS", "PINS", "VIAS"):
        start, end = section(base_text, section_name)
        other_start, other_end = section(patched_text, section_name)
        if base_text[start:end] != patched_text[other_start:other_end]:
            fail(f"the {section_name} section differs from the base")

    # Take each touched net's new route
    rows = []
    totals = {}
    via_totals = {}
    removed_layers = set()
    output = patched_text
    for name in changed:
        if name not in patched_nets or name not in routed_nets:
            fail(f"touched net {name} is missing from the patched or the routed layout")
        new = routed_nets[name]
        if connections(new) != connections(patched_nets[name]):
            fail(f"net {name} has other pins in the routed layout")
        items = elements(new)
        if len(connections(new)) > 1 and not items:
            fail(f"net {name} was not routed")
        lengths, vias = measure(items, units)
        on_held = (set(lengths) | set(vias)) & held
        if on_held:
            fail(f"net {name} has new wire on {' '.join(sorted(on_held))}")
        if name in base_nets:
            old_lengths, old_vias = measure(elements(base_nets[name]), units)
            removed_layers |= set(old_lengths) | set(old_vias)
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length
        for cut, count in vias.items():
            via_totals[cut] = via_totals.get(cut, 0) + count
        rows.append((name, sum(lengths.values()), " ".join(sorted(lengths)),
                     " ".join(f"{cut}:{count}" for cut, count in sorted(vias.items())),
                     "new" if name not in base_nets else "rerouted"))
        output = output.replace(patched_nets[name], new, 1)
    changed_layers = sorted(set(totals) | set(via_totals) | removed_layers)
    if set(changed_layers) & held:
        fail(f"the fix changes held layers {' '.join(sorted(set(changed_layers) & held))}")

    # Write the fixed DEF and the wire table
    with open(options.output, "w") as handle:
        handle.write(output)
    with open(options.report, "w") as handle:
        handle.write("# net\twire_um\tmetal\tvias\tkind\n")
        for row in rows:
            handle.write("%s\t%.1f\t%s\t%s\t%s\n" % row)
        handle.write("# total\t%.1f\t%s\t%s\n" % (sum(totals.values()),
                     " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(totals.items())),
                     " ".join(f"{cut}:{count}" for cut, count in sorted(via_totals.items()))))
        handle.write("# layers changed\t" + " ".join(changed_layers) + "\n")
    print(f"splice: {len(rows)} nets routed, {sum(totals.values()):.1f} um of wire, layers changed: "
          f"{' '.join(changed_layers)}")
    print(f"splice: written {options.output}")


if __name__ == "__main__":
    main()
