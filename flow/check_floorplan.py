#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import collections
import fnmatch
import os
import re
import sys

REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
CLOCK_INPUTS = {"CLK", "A"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}
MIRRORED = {"N": "FS", "FS": "N"}
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")


class CheckError(Exception):
    pass


def read_settings(path):
    """Read the plain `set NAME VALUE` lines of a Tcl settings file."""
    text = open(path).read()
    values = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end].strip()
            if len(value.split()) > 1:
                value = value.split()
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
            value = re.sub(r"\$(\w+)", lambda m: str(values.get(m.group(1), "")), value)
            position = end
        values[match.group(1)] = value
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_inputs(paths):
    """Read the signal input pins of every cell."""
    inputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND") and macro and pin:
                inputs[macro].discard(pin)
    return inputs


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    if not os.path.exists(path):
        raise CheckError("no DEF at %s" % path)
    text = open(path).read()
    layout = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no units or die area")
    scale = float(units.group(1))
    layout["die"] = [int(v) / scale for v in die.groups()]
    layout["tracks"] = collections.defaultdict(dict)
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\w+) ;", text, re.M):
        layout["tracks"][layer][axis] = int(step) / scale
    layout["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not placed:
            raise CheckError("component %s is not placed" % words[1])
        layout["components"][words[1]] = {
            "master": words[2],
            "x": int(placed.group(2)) / scale,
            "y": int(placed.group(3)) / scale,
            "orient": placed.group(4),
        }
    layout["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        if not placed or not layer:
            raise CheckError("pin %s is not placed" % name)
        layout["pins"][name] = {
            "x": int(placed.group(2)) / scale,
            "y": int(placed.group(3)) / scale,
            "layer": layer.group(1),
        }
    layout["nets"] = {}
    layout["net_of"] = {}
    layout["clock_nets"] = set()
    layout["routed_layers"] = set()
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        if "+ USE CLOCK" in statement:
            layout["clock_nets"].add(name)
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        layout["nets"][name] = pins
        for component, pin in pins:
            layout["net_of"][(component, pin)] = name
        layout["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    layout["supply_layers"] = set()
    for statement in def_statements(text, "SPECIALNETS"):
        layout["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    return layout


class SpatialIndex:
    """Nearest point by Manhattan distance, over square buckets."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // size), int(y // size))].append((x, y))
        self.low = (min(k[0] for k in self.buckets), min(k[1] for k in self.buckets))
        self.high = (max(k[0] for k in self.buckets), max(k[1] for k in self.buckets))

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        best = float("inf")
        last = max(column - self.low[0], self.high[0] - column, row - self.low[1], self.high[1] - row)
        for ring in range(0, last + 2):
            if best < (ring - 1) * self.size:
                break
            for i in range(column - ring, column + ring + 1):
                for j in (row - ring, row + ring) if ring else (row,):
                    for px, py in self.buckets.get((i, j), ()):
                        best = min(best, abs(px - x) + abs(py - y))
            for j in range(row - ring + 1, row + ring):
                for i in (column - ring, column + ring) if ring else ():
                    for px, py in self.buckets.get((i, j), ()):
                        best = min(best, abs(px - x) + abs(py - y))
        return best


class Checker:
    def __init__(self, layout, settings, sizes):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.failures = []
        left, bottom, right, top = layout["die"]
        margin_x = float(settings["die_margin_x"])
        margin_y = float(settings["die_margin_y"])
        self.core = (left + margin_x, bottom + margin_y, right - margin_x, top - margin_y)
        self.tiles = int(settings["tile_count"])
        self.tile_width = (self.core[2] - self.core[0]) / self.tiles
        self.halo = float(settings["macro_halo"])

    def fail(self, message):
        self.failures.append(message)
        print("check_floorplan: FAIL %s" % message)

    def box(self, name):
        component = self.layout["components"][name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def tile_of(self, x):
        return int((x - self.core[0]) // self.tile_width)

    def macros(self):
        return sorted(name for name, c in self.layout["components"].items()
                      if c["master"] in self.settings["macro_masters_list"])

    def check_utilization(self):
        area = 0.0
        for name, component in self.layout["components"].items():
            if component["master"] not in self.sizes:
                raise CheckError("no LEF size for %s" % component["master"])
            width, height = self.sizes[component["master"]]
            area += width * height
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        utilization = area / core_area
        target = float(self.settings["utilization"])
        growth = float(self.settings["utilization_growth"])
        print("check_floorplan: utilization %.1f%%, target %.0f%% plus up to %.0f points of repair"
              % (100 * utilization, 100 * target, 100 * growth))
        if not target - 0.005 <= utilization <= target + growth:
            self.fail("utilization %.1f%% outside %.0f%% to %.0f%%"
                      % (100 * utilization, 100 * target, 100 * (target + growth)))
        width = self.core[2] - self.core[0]
        height = self.core[3] - self.core[1]
        aspect = float(self.settings["aspect_ratio"])
        print("check_floorplan: core %.1f x %.1f um, %.2f to 1" % (width, height, width / height))
        if abs(width / height - aspect) > 0.1 * aspect:
            self.fail("core is %.2f times as long as high, not about %.1f" % (width / height, aspect))

    def check_macros(self):
        settings = self.settings
        row = self.sizes[settings["site"]][1]
        macros = self.macros()
        trace = sorted(m for m in macros
                       if self.layout["components"][m]["master"] in
                       (settings["trace_j1_master"], settings["trace_j2_master"]))
        trace.sort(key=lambda m: self.layout["components"][m]["master"] != settings["trace_j1_master"])
        context = [m for m in macros if self.layout["components"][m]["master"] == settings["vt_context_master"]]
        print("check_floorplan: %d trace and %d context macros" % (len(trace), len(context)))
        if len(trace) != self.tiles or len(context) != self.tiles:
            self.fail("expected %d trace and %d context macros" % (self.tiles, self.tiles))
        for tile, name in enumerate(trace):
            component = self.layout["components"][name]
            box = self.box(name)
            if component["orient"] != "N":
                self.fail("trace macro %s is %s, not N (pins south)" % (name, component["orient"]))
            if self.core[3] - box[3] >= row or box[3] > self.core[3]:
                self.fail("trace macro %s is not flush with the north core edge" % name)
            if self.tile_of(box[0]) != tile:
                self.fail("trace macro %s is not in tile %d" % (name, tile))
        for name in context:
            component = self.layout["components"][name]
            box = self.box(name)
            lane = re.search(self.settings["lane_pattern"], name)
            if component["orient"] != "FS":
                self.fail("context macro %s is %s, not FS (pins north)" % (name, component["orient"]))
            if abs(box[1] - self.core[1]) > 0.001:
                self.fail("context macro %s is not flush with the south core edge" % name)
            if not lane or self.tile_of((box[0] + box[2]) / 2) != int(lane.group(1)):
                self.fail("context macro %s is not in its lane's tile" % name)
        boxes = [self.box(m) for m in macros]
        for index, first in enumerate(boxes):
            for second in boxes[index + 1:]:
                if first[2] > second[0] and second[2] > first[0] and first[3] > second[1] and second[3] > first[1]:
                    self.fail("macros overlap at %s" % (first,))

    def check_halos(self):
        keepouts = [self.box(m) for m in self.macros()]
        intrusions = 0
        for name, component in self.layout["components"].items():
            if component["master"] in self.settings["macro_masters_list"]:
                continue
            box = self.box(name)
            for keepout in keepouts:
                if (box[2] > keepout[0] - self.halo and box[0] < keepout[2] + self.halo
                        and box[3] > keepout[1] - self.halo and box[1] < keepout[3] + self.halo):
                    intrusions += 1
                    if intrusions <= 5:
                        self.fail("cell %s inside the %.0f um halo of a macro" % (name, self.halo))
        print("check_floorplan: %d cells inside macro halos" % intrusions)

    def expected_side(self, pin):
        base = pin.split("[")[0]
        bit = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else None
        if base in ("pay_in_data", "pay_out_data"):
            return ("north" if base == "pay_in_data" else "south"), bit // 8
        if base == "pay_in_tag":
            return "north", bit // 16
        if base in ("pay_in_valid", "pay_in_ready"):
            return "north", 0
        if base in ("pay_out_valid", "pay_out_sof", "pay_out_ready"):
            return "south", 0
        if base.startswith("rx_") or base.startswith("ret_"):
            return "east", None
        if base.startswith("clk_") or base.startswith("rst_") or base.startswith("scan_"):
            return "west", None
        return None, None

    def check_pins(self):
        left, bottom, right, top = self.layout["die"]
        allowed_layers = set(self.settings["signal_layers"])
        for pin, place in sorted(self.layout["pins"].items()):
            distances = {"west": place["x"] - left, "east": right - place["x"],
                         "south": place["y"] - bottom, "north": top - place["y"]}
            side = min(distances, key=distances.get)
            expected, tile = self.expected_side(pin)
            if expected is None:
                self.fail("pin %s is not a port of the block" % pin)
                continue
            if side != expected:
                self.fail("pin %s is on the %s side, not %s" % (pin, side, expected))
            elif tile is not None and self.tile_of(place["x"]) != tile:
                self.fail("pin %s is in tile %d, not %d" % (pin, self.tile_of(place["x"]), tile))
            if place["layer"] not in allowed_layers:
                self.fail("pin %s is on %s" % (pin, place["layer"]))
        print("check_floorplan: %d pins checked" % len(self.layout["pins"]))

    def check_port_buffers(self):
        reach = float(self.settings["port_buffer_reach"])
        clocks = set(self.settings["clock_ports"])
        worst = (0.0, None)
        for pin, place in sorted(self.layout["pins"].items()):
            if pin in clocks:
                continue
            net = next((n for n, pins in self.layout["nets"].items() if ("PIN", pin) in pins), None)
            cells = [c for c, _ in self.layout["nets"].get(net, []) if c != "PIN"]
            if len(cells) != 1 or not self.layout["components"][cells[0]]["master"].startswith("sg13g2_buf_"):
                self.fail("port %s has no buffer of its own" % pin)
                continue
            box = self.box(cells[0])
            dx = max(box[0] - place["x"], 0.0, place["x"] - box[2])
            dy = max(box[1] - place["y"], 0.0, place["y"] - box[3])
            distance = dx + dy
            if distance > worst[0]:
                worst = (distance, pin)
            if distance > reach:
                self.fail("buffer of port %s is %.1f um from its pin, over %.1f um" % (pin, distance, reach))
        print("check_floorplan: port buffers at most %.1f um from their pins (%s)" % worst)

    def band(self):
        middle = (self.core[1] + self.core[3]) / 2
        bottom, top = self.core[1], self.core[3]
        for name in self.macros():
            box = self.box(name)
            if box[3] < middle:
                bottom = max(bottom, box[3] + self.halo)
            else:
                top = min(top, box[1] - self.halo)
        return bottom, top

    def check_east_end(self):
        # The flow releases the region before repair, and legalization may then move a cell past its
        # edge, across the band's edge as along it, so both take the same tolerance.
        units = set(self.settings["east_end_units"])
        tolerance = float(self.settings["east_end_tolerance"])
        reach = float(self.settings["east_end_width"]) + tolerance
        bottom, top = self.band()
        cells = [n for n in self.layout["components"] if n.split(".")[0] in units]
        if not cells:
            self.fail("no cell of the east-end units")
            return
        outside = 0
        for name in sorted(cells):
            box = self.box(name)
            if box[0] < self.core[2] - reach or box[1] < bottom - tolerance or box[3] > top + tolerance:
                outside += 1
                if outside <= 5:
                    self.fail("east-end cell %s at (%.1f, %.1f) is outside the last %.0f um of the band"
                              % (name, box[0], box[1], reach))
        westmost = min(self.box(n)[0] for n in cells)
        print("check_floorplan: %d east-end cells, %d outside, the westmost %.1f um from the east edge"
              % (len(cells), outside, self.core[2] - westmost))

    def check_spares(self):
        prefix = self.settings["spare_prefix"] + "_"
        kinds = self.settings["spare_kinds"]
        per_group = dict(zip(kinds[0::2], map(int, kinds[1::2])))
        tie_cell = self.settings["spare_tie_cell"]
        tie_pin = self.settings["spare_tie_pin"]
        fanout = int(self.settings["spare_tie_fanout"])
        reach = float(self.settings["spare_reach"])
        components = self.layout["components"]
        spares = {n: c for n, c in components.items() if n.startswith(prefix)}
        groups = {n.split("_")[1] for n in spares}
        print("check_floorplan: %d spare cells in %d groups" % (len(spares), len(groups)))
        if not groups:
            self.fail("no spare cells named %s*" % prefix)
            return

        # Count each kind
        for kind, count in per_group.items():
            found = sum(1 for c in spares.values() if c["master"] == kind)
            print("check_floorplan: %d spare %s, %d a group" % (found, kind, count))
            if found != count * len(groups):
                self.fail("%d spares of kind %s, not %d for %d groups" % (found, kind, count * len(groups), len(groups)))

        # Each used spare drives a net of the fix
        for name in sorted(self.used):
            component = spares.get(name)
            if component is None:
                self.fail("used spare %s is not in the layout" % name)
                continue
            outputs = [p for p in ("X", "Y") if self.layout["net_of"].get((name, p))]
            loads = [p for o in outputs for p in self.layout["nets"].get(self.layout["net_of"][(name, o)], [])
                     if p[0] != name]
            if not loads:
                self.fail("used spare %s drives nothing" % name)
        if self.used:
            print("check_floorplan: %d spares used by a fix, %d free ones left out of the reach as unusable"
                  % (len(self.used), len(self.unusable)))

        # Hold every input of a free spare on a tie cell
        clocks = set(self.settings["clock_ports"])
        untied = 0
        for name, component in sorted(spares.items()):
            if name in self.used:
                continue
            if component["master"] == tie_cell:
                net = self.layout["net_of"].get((name, tie_pin))
                loads = [p for p in self.layout["nets"].get(net, []) if p[0] != name]
                if len(loads) > fanout:
                    self.fail("tie cell %s drives %d inputs, over %d" % (name, len(loads), fanout))
                continue
            for pin in sorted(self.inputs.get(component["master"], ())):
                net = self.layout["net_of"].get((name, pin))
                if pin == "CLK":
                    tied = self.clock_port(net or "") in clocks
                else:
                    driver = self.driver(net) if net else None
                    tied = bool(driver) and driver[1] == tie_pin and \
                        components[driver[0]]["master"] == tie_cell and driver[0].startswith(prefix)
                if not tied:
                    untied += 1
                    if untied <= 5:
                        self.fail("spare input %s/%s is not tied (net %s)" % (name, pin, net))
        print("check_floorplan: %d spare inputs not tied" % untied)

        # Weigh spares against the logic
        # Port buffers and clock tree buffers are left out of the reach, because no fix changes them.
        logic = [n for n, c in components.items() if not n.startswith(prefix)
                 and c["master"] not in self.settings["macro_masters_list"]
                 and not c["master"].startswith(PHYSICAL_ONLY)]
        port_buffers = set()
        for pin in self.layout["pins"]:
            net = self.layout["net_of"].get(("PIN", pin))
            cells = [c for c, _ in self.layout["nets"].get(net, []) if c != "PIN"]
            if len(cells) == 1:
                port_buffers.add(cells[0])
        clock_buffers = {n for n in logic if components[n]["master"].startswith(REPEATERS[:2])
                         and any(self.layout["net_of"].get((n, pin)) in self.layout["clock_nets"] for pin in ("X", "Y"))}
        reached = [n for n in logic if n not in port_buffers and n not in clock_buffers]
        print("check_floorplan: reach measured from %d logic cells (%d port buffers and %d clock buffers left out)"
              % (len(reached), len(port_buffers & set(logic)), len(clock_buffers)))
        logic_area = sum(self.area(n) for n in logic)
        spare_area = sum(self.area(n) for n in spares)
        share = spare_area / logic_area if logic_area else 1.0
        limit = float(self.settings["spare_area_limit"])
        print("check_floorplan: spares %.0f um2, %.2f%% of %.0f um2 of logic" % (spare_area, 100 * share, logic_area))
        if share > limit:
            self.fail("spare area is %.2f%% of the logic area, over %.1f%%" % (100 * share, 100 * limit))

        # Measure the reach of each kind
        # After a fix the reach of the free spares is what a later fix can count on. It is
        # reported, and the specified reach is held only where no spare is used.
        for kind in per_group:
            points = [self.centre(n) for n, c in spares.items()
                      if c["master"] == kind and n not in self.used and n not in self.unusable]
            if not points:
                continue
            worst = (0.0, None)
            index = SpatialIndex(points, 100.0)
            for name in reached:
                x, y = self.centre(name)
                distance = index.nearest(x, y)
                if distance > worst[0]:
                    worst = (distance, name)
            print("check_floorplan: every logic cell within %.1f um of a spare %s (farthest %s)" % (worst[0], kind, worst[1]))
            if worst[0] > reach and not self.used:
                self.fail("logic cell %s is %.1f um from the nearest spare %s, over %.0f um" % (worst[1], worst[0], kind, reach))
            elif worst[0] > reach:
                print("check_floorplan: note: free spares %s reach %.1f um after the fix, over %.0f um" % (kind, worst[0], reach))

    def area(self, name):
        box = self.box(name)
        return (box[2] - box[0]) * (box[3] - box[1])

    def centre(self, name):
        box = self.box(name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def check_layers(self):
        layers = self.settings["signal_layers"]
        if layers != ["Metal%d" % n for n in range(1, 6)]:
            self.fail("signal layers are %s, not Metal1 to Metal5" % " ".join(layers))
        pitch_x = float(self.settings["track_pitch_x"])
        pitch_y = float(self.settings["track_pitch_y"])
        for layer in layers:
            tracks = self.layout["tracks"].get(layer, {})
            if abs(tracks.get("X", 0) - pitch_x) > 1e-6 or abs(tracks.get("Y", 0) - pitch_y) > 1e-6:
                self.fail("tracks on %s are %s, not %.2f by %.2f" % (layer, tracks, pitch_x, pitch_y))
        above = self.layout["routed_layers"] - set(layers)
        if above:
            self.fail("signal wires on %s" % " ".join(sorted(above)))
        if "TopMetal2" in self.layout["supply_layers"]:
            self.fail("the supply grid uses TopMetal2")
        print("check_floorplan: tracks and layers checked")

    def driver(self, net):
        for component, pin in self.layout["nets"].get(net, []):
            if component != "PIN" and pin in OUTPUT_PINS:
                return component, pin
        return None

    def clock_port(self, net, seen=()):
        for component, pin in self.layout["nets"].get(net, []):
            if component == "PIN":
                return pin
        driver = self.driver(net)
        if not driver or net in seen:
            return None
        for pin in CLOCK_INPUTS:
            upstream = self.layout["net_of"].get((driver[0], pin))
            if upstream:
                return self.clock_port(upstream, seen + (net,))
        return None

    def data_source(self, net):
        driver = self.driver(net)
        while driver and self.layout["components"][driver[0]]["master"].startswith(REPEATERS):
            net = self.layout["net_of"].get((driver[0], "A"))
            driver = self.driver(net) if net else None
        return driver[0] if driver else None

    def next_scan_load(self, net, end_pin):
        """Follow a net through repeaters to the next scan input or the chain's output pin."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.layout["nets"].get(current, []):
                if component == "PIN" and pin == end_pin:
                    found.append(("PIN", pin, inverted))
                elif component != "PIN" and pin == "SCD":
                    found.append((component, pin, inverted))
                elif component != "PIN" and pin == "A":
                    master = self.layout["components"][component]["master"]
                    if master.startswith(REPEATERS):
                        output = self.layout["net_of"].get((component, "Y" if "_inv_" in master else "X"))
                        if output:
                            queue.append((output, inverted != ("_inv_" in master)))
        return found

    def check_chains(self):
        flops = {n for n, c in self.layout["components"].items() if c["master"].startswith("sg13g2_sdf")}
        domain = {}
        for flop in flops:
            domain[flop] = self.clock_port(self.layout["net_of"].get((flop, "CLK"), ""))
        chains = int(self.settings["core_chains"]) + int(self.settings["rx_chains"])
        expected_domains = ["clk_core"] * int(self.settings["core_chains"]) + ["clk_rx"] * int(self.settings["rx_chains"])
        stitched = set()
        for index in range(chains):
            start = "scan_in[%d]" % index
            end = "scan_out[%d]" % index
            net = next((n for n, pins in self.layout["nets"].items() if ("PIN", start) in pins), None)
            if net is None:
                self.fail("chain %d has no net on %s" % (index, start))
                continue
            members = []
            while True:
                loads = self.next_scan_load(net, end)
                if len(loads) != 1:
                    self.fail("chain %d breaks after %d flops (%d next loads)" % (index, len(members), len(loads)))
                    break
                component, pin, inverted = loads[0]
                if inverted:
                    self.fail("chain %d inverts after %d flops" % (index, len(members)))
                if component == "PIN":
                    break
                if component in stitched or component in members:
                    self.fail("chain %d runs through %s twice" % (index, component))
                    break
                members.append(component)
                net = self.layout["net_of"].get((component, "Q"))
                if net is None:
                    self.fail("chain %d stops at %s, whose Q has no net" % (index, component))
                    break
            stitched.update(members)
            domains = {domain[m] for m in members}
            print("check_floorplan: chain %d has %d flops on %s" % (index, len(members), " ".join(sorted(map(str, domains)))))
            if domains != {expected_domains[index]}:
                self.fail("chain %d runs on %s, not %s alone" % (index, sorted(map(str, domains)), expected_domains[index]))
            if members:
                last = members[-1]
                source = self.data_source(self.layout["net_of"].get((last, "D"), ""))
                if fnmatch.fnmatchcase(last, self.settings["first_stage_pattern"]) or source and (
                        self.layout["components"][source]["master"].startswith("sg13g2_tie")
                        or (source in domain and domain[source] != domain[last])):
                    self.fail("chain %d ends on the synchronizer first stage %s" % (index, last))
        missing = flops - stitched
        if missing:
            self.fail("%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--only", choices=["spares"], help="run one group of targets, for a routed layout")
    parser.add_argument("--used", help="list of spares that a fix has taken, for the spare targets")
    parser.add_argument("--unusable", help="list of free spares that a later fix on the same layers cannot take")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings)
        kit = settings["kit_ref"]
        masters = [settings[name] for name in ("trace_j1_master", "trace_j2_master", "vt_context_master")]
        settings["macro_masters_list"] = masters
        lefs = [settings["tech_lef"], settings["cell_lef"]] + ["%s/sg13g2_sram/lef/%s.lef" % (kit, m) for m in masters]
        missing = [path for path in lefs if not os.path.exists(path)]
        if missing:
            raise CheckError("missing LEF %s" % missing[0])
        print("check_floorplan: reading %s" % arguments.def_file)
        layout = read_def(arguments.def_file)
        checker = Checker(layout, settings, read_lef_sizes(lefs))
        checker.inputs = read_lef_inputs(lefs)
        checker.used = set()
        if arguments.used:
            with open(arguments.used) as handle:
                checker.used = {line.strip() for line in handle if line.strip()}
            if not checker.used:
                raise CheckError("the list of used spares %s is empty" % arguments.used)
        checker.unusable = set()
        if arguments.unusable:
            with open(arguments.unusable) as handle:
                checker.unusable = {line.split()[0] for line in handle if line.strip()}
        steps = (checker.check_utilization, checker.check_macros, checker.check_halos,
                 checker.check_pins, checker.check_port_buffers, checker.check_east_end,
                 checker.check_spares, checker.check_layers, checker.check_chains)
        if arguments.only == "spares":
            steps = (checker.check_spares,)
        for step in steps:
            step()
    except (CheckError, KeyError, ValueError) as error:
        print("check_floorplan: cannot check: %s" % error)
        return 2
    if checker.failures:
        print("check_floorplan: %d failures" % len(checker.failures))
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
