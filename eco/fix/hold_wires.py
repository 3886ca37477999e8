#!/usr/bin/env python3
# Scratch layout for routing the fix's nets alone

"""Scratch DEF in which every net that the fix does not touch is held as special shapes."""

import argparse
import re
import sys


def fail(message):
    print(f"hold: FAIL {message}")
    sys.exit(1)


# Read the default wire width and least spacing of each routing layer
def layer_rules(lef_path):
    widths = {}
    spacings = {}
    layer = None
    routing = False
    for line in open(lef_path):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            routing = False
            continue
        if layer and re.match(r"\s*TYPE\s+ROUTING", line):
            routing = True
        match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and routing and layer not in widths:
            widths[layer] = float(match.group(1))
        match = re.match(r"\s*(?:SPACING\s+([\d.]+)\s*;|WIDTH\s+0(?:\.0+)?\s+([\d.]+))", line)
        if match and layer and routing and layer not in spacings:
            spacings[layer] = float(match.group(1) or match.group(2))
        if layer and re.match(rf"\s*END\s+{re.escape(layer)}\b", line):
            layer = None
    return widths, spacings


# Read the spacing of each non-default rule
def rule_spacings(text):
    rules = {}
    if "\nNONDEFAULTRULES " not in text:
        return rules
    start = text.index("\nNONDEFAULTRULES ")
    end = text.index("\nEND NONDEFAULTRULES")
    rule = None
    for line in text[start:end].splitlines():
        match = re.match(r"\s*- (\S+)", line)
        if match:
            rule = match.group(1)
            rules[rule] = {}
        match = re.search(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", line)
        if match and rule:
            rules[rule][match.group(1)] = int(match.group(2))
    return rules


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


# Write a rectangle as special shapes
# The database keeps a special box with an even width or height only, so an odd by odd box
# becomes two boxes one unit narrower that overlap to cover it exactly.
def rectangles(layer, x1, y1, x2, y2):
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        return [f"+ RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )",
                f"+ RECT {layer} ( {x1 + 1} {y1} ) ( {x2} {y2} )"]
    return [f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"]


# Turn one net's routing into special shapes
def special_shapes(routing, widths, units, margins=None):
    margins = margins or {}
    shapes = []
    for statement in re.split(r"\+ ROUTED |\bNEW ", routing):
        statement = statement.strip()
        if not statement:
            continue
        tokens = statement.split()
        layer = tokens[0]
        if layer not in widths:
            fail(f"no width for layer {layer}")
        rest = statement[len(layer):].strip()
        rest = re.sub(r"^(TAPER|TAPERRULE \S+|STYLE \d+)\s*", "", rest)
        half = round(widths[layer] * units / 2)

        # Patch of metal at a point
        match = re.match(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*$", rest)
        if match:
            x, y, x1, y1, x2, y2 = (int(value) for value in match.groups())
            grow = margins.get(layer, 0)
            shapes.extend(rectangles(layer, x + x1 - grow, y + y1 - grow, x + x2 + grow, y + y2 + grow))
            continue

        # Path of points, then perhaps a via at its last point
        points = []
        x = y = None
        position = 0
        for match in POINT.finditer(rest):
            if rest[position:match.start()].strip():
                fail(f"unread routing text '{rest[position:match.start()].strip()}' on {layer}")
            position = match.end()
            px, py, extension = match.groups()
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if extension is not None:
                fail(f"a point with its own extension on {layer} is not handled")
            points.append((x, y))
        tail = rest[position:].strip().split()
        if not points:
            fail(f"routing without points on {layer}: {rest}")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                fail(f"diagonal wire on {layer}")
            grow = half + margins.get(layer, 0)
            shapes.extend(rectangles(layer, min(x1, x2) - grow, min(y1, y2) - grow,
                                     max(x1, x2) + grow, max(y1, y2) + grow))
        if tail:
            if len(tail) > 2:
                fail(f"unread routing text '{' '.join(tail)}' on {layer}")
            via = " ".join(tail)
            x, y = points[-1]
            shapes.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {via}")
    return shapes


# Split a DEF's NETS section into statements by net name
def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    statements = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S):
        statements[statement.split()[1]] = statement
    return statements


def routing_elements(statement):
    body = statement.strip()[:-1].strip()
    routed = body.find("+ ROUTED")
    if routed < 0:
        return []
    return [element.strip() for element in re.split(r"\+ ROUTED |\bNEW ", body[routed:]) if element.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", required=True, help="the routed base DEF, for the wires of touched nets")
    parser.add_argument("--held", required=True, help="layers that the fix leaves as they are")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    widths, spacings = layer_rules(options.lef)
    changed = {line.strip() for line in open(options.changed) if line.strip()}
    text = open(options.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rules = rule_spacings(text)

    # Split the design around its two net sections
    special_start = text.index("\nSPECIALNETS ")
    special_end = text.index("\nEND SPECIALNETS")
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS")
    if not special_start < special_end < nets_start < nets_end:
        fail("SPECIALNETS must come before NETS")
    special_body = text[text.index("\n", special_start + 1) + 1:special_end + 1]
    nets_body = text[text.index("\n", nets_start + 1) + 1:nets_end + 1]
    special_count = int(re.match(r"\nSPECIALNETS (\d+) ;", text[special_start:]).group(1))

    statements = re.findall(r"^\s*- .*?;\s*$", nets_body, re.M | re.S)
    print(f"hold: {len(statements)} nets, {len(changed)} of them touched by the fix")
    base_text = open(options.base).read()
    base_statements = net_statements(base_text)
    held_layers = set(options.held.split())
    kept = []
    held = []
    found = set()
    shape_count = 0
    for statement in statements:
        name = statement.split()[1]
        if name in changed:
            found.add(name)

            # Refuse a touched net with wire on a held layer
            # Its wire is routed anew, which would change that layer.
            base = base_statements.get(name)
            elements = routing_elements(base) if base else []
            layers = {element.split()[0] for element in elements}
            layers |= {re.match(r"(?:Top)?Via\d", via).group(0) for element in elements
                       for via in re.findall(r"\)\s+((?:Top)?Via\w*)\s*$", element)}
            if layers & held_layers:
                fail(f"touched net {name} has wire on {' '.join(sorted(layers & held_layers))}")
            kept.append(statement.rstrip())
            continue
        body = statement.strip()[:-1].strip()
        routed = body.find("+ ROUTED")
        head = body if routed < 0 else body[:routed]
        routing = "" if routed < 0 else body[routed:]
        if re.search(r"\+ (FIXED|COVER|NOSHIELD|SHIELD|VIRTUAL)", routing):
            fail(f"net {name} has a wiring kind that is not handled")
        # Widen a held net of a non-default rule by its extra spacing
        # Special shapes carry no rule, so the router would keep only the least spacing from them.
        margins = {}
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        if rule:
            if rule.group(1) not in rules:
                fail(f"net {name} names the unknown rule {rule.group(1)}")
            for layer, spacing in rules[rule.group(1)].items():
                if layer in spacings:
                    margins[layer] = max(0, spacing - round(spacings[layer] * units))
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
        shapes = special_shapes(routing, widths, units, margins) if routing else []
        shape_count += len(shapes)
        lines = ["    " + head.strip()] + ["      " + shape for shape in shapes]
        held.append("\n".join(lines) + " ;")
    missing = changed - found
    if missing:
        fail(f"touched nets not in the DEF: {', '.join(sorted(missing))}")

    output = (text[:special_start + 1]
              + f"SPECIALNETS {special_count + len(held)} ;\n" + special_body
              + "\n".join(held) + "\n"
              + "END SPECIALNETS\n"
              + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n"
              + text[nets_end + 1:])
    with open(options.output, "w") as handle:
        handle.write(output)
    print(f"hold: {len(held)} nets held as {shape_count} special shapes, {len(kept)} left to route "
          f"written {options.output}")


if __name__ == "__main__":
    main()
