#!/usr/bin/env python3
"""Reset ports that reach each flop's asynchronous pins."""

import argparse
import json
import os
import subprocess
import sys

OWN_RESET = {"clk_core": "rst_core_n", "clk_rx": "rst_rx_n"}

# Flop cells as Yosys elaborates them: clock pin, one-bit and per-bit asynchronous pins
FLOPS = {
    "$dff": ("CLK", [], []),
    "$dffe": ("CLK", [], []),
    "$sdff": ("CLK", [], []),
    "$sdffe": ("CLK", [], []),
    "$sdffce": ("CLK", [], []),
    "$adff": ("CLK", ["ARST"], []),
    "$adffe": ("CLK", ["ARST"], []),
    "$aldff": ("CLK", ["ALOAD"], ["AD"]),
    "$aldffe": ("CLK", ["ALOAD"], ["AD"]),
    "$dffsr": ("CLK", [], ["SET", "CLR"]),
    "$dffsre": ("CLK", [], ["SET", "CLR"]),
    "$dlatch": ("EN", [], []),
    "$adlatch": ("EN", ["ARST"], []),
    "$dlatchsr": ("EN", [], ["SET", "CLR"]),
}

# Word-level logic that is mapped to gates, so that held inputs can be followed bit by bit
SIMPLE_LOGIC = ["$not", "$pos", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or", "$reduce_xor",
                "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or", "$mux", "$pmux"]

GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_ANDNOT_",
         "$_ORNOT_", "$_MUX_"}
WORD_CELLS = {"$add", "$sub", "$neg", "$mul", "$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$shl", "$shr",
              "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux"}
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MACROS = {"RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_2P_512x32_c2_bm_bist"}


class CheckError(Exception):
    pass


def read_design(files_list, top, libraries, work):
    """Elaborate the RTL with Yosys and return the flattened top of its JSON netlist."""
    with open(files_list) as handle:
        sources = [line.strip() for line in handle
                   if line.strip() and not line.strip().startswith(("#", "//"))]
    for path in sources + libraries:
        if not os.path.isfile(path):
            raise CheckError("missing input %s" % path)
    netlist = os.path.join(work, "design.json")
    script = os.path.join(work, "read.ys")
    logic = " ".join("t:%s" % kind for kind in SIMPLE_LOGIC)
    with open(script, "w") as handle:
        for library in libraries:
            handle.write("read_liberty -lib %s\n" % library)
        handle.write("read_slang -f %s --top %s\n" % (files_list, top))
        handle.write("hierarchy -check -top %s\nproc\nflatten\nmemory\nopt_clean\n" % top)
        handle.write("simplemap %s\nopt_clean\n" % logic)
        handle.write("write_json %s\n" % netlist)
    log = os.path.join(work, "read.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=600)
    if result.returncode != 0:
        tail = result.stdout.strip().splitlines()[-5:]
        raise CheckError("Yosys exited %d: %s" % (result.returncode, " | ".join(tail)))
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise CheckError("no module %s in the netlist" % top)
    print("check_resets: read %d sources of %s, top %s" % (len(sources), files_list, top))
    return modules[top]


class Design:
    def __init__(self, module, held):
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.driver = {}
        self.readers = {}
        self.port_of = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.port_of[bit] = name
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not (kind in FLOPS or kind in GATES or kind in WORD_CELLS or kind in CLOCK_GATES
                    or kind in MACROS):
                raise CheckError("cell %s of unknown type %s" % (name, kind))
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                if direction is None:
                    raise CheckError("cell %s (%s) has no direction for pin %s" % (name, kind, pin))
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers.setdefault(bit, []).append(name)
        self.names = {}
        for name, net in sorted(self.netnames.items(), key=lambda item: (item[0].count("."), item[0])):
            if name.startswith("$"):
                continue
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, self.label(name, net, index))
        self.constant = {}
        self.propagate(held)
        self.reach_memo = {}
        self.launch_memo = {}

    @staticmethod
    def label(name, net, index):
        if len(net["bits"]) == 1:
            return name
        offset = net.get("offset", 0)
        return "%s[%d]" % (name, offset + (len(net["bits"]) - 1 - index if net.get("upto") else index))

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        return self.constant.get(bit)

    def evaluate(self, cell):
        """Value of a gate's output for the constants known so far, or None."""
        kind = cell["type"]
        pins = {pin: self.value(bits[0]) for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}
        a, b = pins.get("A"), pins.get("B")
        if kind == "$_BUF_":
            return a
        if kind == "$_NOT_":
            return None if a is None else 1 - a
        if kind == "$_MUX_":
            select = pins.get("S")
            if select is not None:
                return b if select else a
            return a if a is not None and a == b else None
        if kind in ("$_ANDNOT_", "$_ORNOT_") and b is not None:
            b = 1 - b
        if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
            result = 0 if 0 in (a, b) else (1 if a == 1 and b == 1 else None)
        elif kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
            result = 1 if 1 in (a, b) else (0 if a == 0 and b == 0 else None)
        else:
            result = None if a is None or b is None else a ^ b
        if result is not None and kind in ("$_NAND_", "$_NOR_", "$_XNOR_"):
            result = 1 - result
        return result

    def propagate(self, held):
        """Spread the held input ports and the tie-offs through the gates."""
        work = ["0", "1"]
        for bit, port in self.port_of.items():
            if port in held:
                self.constant[bit] = held[port]
                work.append(bit)
        while work:
            bit = work.pop()
            for name in self.readers.get(bit, []):
                cell = self.cells[name]
                if cell["type"] not in GATES:
                    continue
                output = cell["connections"]["Y"][0]
                if output in self.constant:
                    continue
                result = self.evaluate(cell)
                if result is not None:
                    self.constant[output] = result
                    work.append(output)

    def name(self, bit):
        return self.names.get(bit, "net %s" % bit)

    def flop_name(self, name, index):
        """Register name of one bit of a flop cell."""
        cell = self.cells[name]
        register = name[len("$driver$"):] if name.startswith("$driver$") else None
        net = self.netnames.get(register) if register else None
        if net and net["bits"] == cell["connections"]["Q"]:
            return self.label(register, net, index)
        return self.name(cell["connections"]["Q"][index])

    def async_bits(self, name, index):
        """Bits on the asynchronous pins that act on one bit of a flop."""
        cell = self.cells[name]
        clock, single, per_bit = FLOPS[cell["type"]]
        bits = [cell["connections"][pin][0] for pin in single]
        bits += [cell["connections"][pin][index] for pin in per_bit]
        return bits

    def reach(self, bit, trail=()):
        """Input ports whose change reaches this bit without passing a flop's data input."""
        if bit in ("0", "1", "x", "z") or bit in self.constant:
            return frozenset()
        if bit in self.reach_memo:
            return self.reach_memo[bit]
        if bit in trail:
            raise CheckError("combinational loop through %s" % self.name(bit))
        if bit in self.port_of:
            found = frozenset([self.port_of[bit]])
        elif bit not in self.driver:
            raise CheckError("%s has no driver" % self.name(bit))
        else:
            name, pin, index = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            connections = cell["connections"]
            if kind in FLOPS:
                sources = self.async_bits(name, index)
            elif kind == "$_MUX_" and self.value(connections["S"][0]) is not None:
                sources = connections["B" if self.value(connections["S"][0]) else "A"]
            elif kind in GATES or kind in WORD_CELLS:
                sources = [b for p, bits in connections.items() if cell["port_directions"][p] == "input"
                           for b in bits]
            else:
                raise CheckError("%s reaches an asynchronous pin through %s (%s)" % (self.name(bit), name, kind))
            found = frozenset()
            for source in sources:
                found |= self.reach(source, trail + (bit,))
        self.reach_memo[bit] = found
        return found

    def launch_clocks(self, bit, trail=()):
        """Clocks of the flops whose outputs reach this bit through logic and asynchronous pins."""
        if bit in ("0", "1", "x", "z") or bit in self.constant or bit in self.port_of:
            return frozenset()
        if bit in self.launch_memo:
            return self.launch_memo[bit]
        if bit in trail:
            raise CheckError("combinational loop through %s" % self.name(bit))
        if bit not in self.driver:
            raise CheckError("%s has no driver" % self.name(bit))
        name, pin, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        found = frozenset()
        if kind in FLOPS:
            found = frozenset([self.clock(connections[FLOPS[kind][0]][0])])
            sources = self.async_bits(name, index)
        elif kind == "$_MUX_" and self.value(connections["S"][0]) is not None:
            sources = connections["B" if self.value(connections["S"][0]) else "A"]
        elif kind in GATES or kind in WORD_CELLS:
            sources = [b for p, bits in connections.items() if cell["port_directions"][p] == "input" for b in bits]
        else:
            raise CheckError("%s reaches an asynchronous pin through %s (%s)" % (self.name(bit), name, kind))
        for source in sources:
            found |= self.launch_clocks(source, trail + (bit,))
        self.launch_memo[bit] = found
        return found

    def clock(self, bit, depth=0):
        """Clock port that drives a clock pin, through buffers, inverters and clock gates."""
        if depth > 50:
            raise CheckError("clock of %s not traced" % self.name(bit))
        if bit in self.port_of:
            return self.port_of[bit]
        if bit not in self.driver:
            raise CheckError("clock %s has no driver" % self.name(bit))
        name, pin, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        if kind in CLOCK_GATES and pin == CLOCK_GATES[kind][1]:
            return self.clock(cell["connections"][CLOCK_GATES[kind][0]][0], depth + 1)
        if kind in ("$_BUF_", "$_NOT_"):
            return self.clock(cell["connections"]["A"][0], depth + 1)
        if kind == "$_MUX_" and self.value(cell["connections"]["S"][0]) is not None:
            chosen = "B" if self.value(cell["connections"]["S"][0]) else "A"
            return self.clock(cell["connections"][chosen][0], depth + 1)
        raise CheckError("clock of %s passes %s (%s)" % (self.name(bit), name, kind))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="list of RTL sources")
    parser.add_argument("--top", default="tpoh")
    parser.add_argument("--lib", nargs="+", default=[], help="Liberty files of the kit cells and macros")
    parser.add_argument("--out", required=True, help="folder for the netlist and logs")
    arguments = parser.parse_args()
    held = {"scan_mode": 0}
    counts = {}
    failures = []
    flops = 0
    tied = 0
    try:
        work = os.path.join(arguments.out, "netlist")
        os.makedirs(work, exist_ok=True)
        module = read_design(arguments.files, arguments.top, arguments.lib, work)
        design = Design(module, held)
        print("check_resets: scan_mode held at 0, %d cells" % len(design.cells))

        # Find the ports behind the asynchronous pins of every flop bit
        for name, cell in sorted(design.cells.items()):
            if cell["type"] not in FLOPS:
                continue
            for index in range(len(cell["connections"]["Q"])):
                flops += 1
                pins = design.async_bits(name, index)
                ports = frozenset()
                launches = frozenset()
                for bit in pins:
                    ports |= design.reach(bit)
                    launches |= design.launch_clocks(bit)
                register = design.flop_name(name, index)
                if not ports and not launches:
                    if pins and all(design.value(bit) is not None for bit in pins):
                        tied += 1
                    elif pins:
                        failures.append("%s: nothing drives its asynchronous pin" % register)
                    continue
                clock = design.clock(cell["connections"][FLOPS[cell["type"]][0]][0])
                if clock not in OWN_RESET:
                    raise CheckError("flop %s runs on %s, which is no functional clock" % (register, clock))

                # A register of the flop's own clock asserts the pin at an edge of that clock, which timing covers
                key = (clock, ", ".join(sorted(ports)) if ports else "a %s register alone" % clock)
                counts[key] = counts.get(key, 0) + 1
                foreign = sorted(ports - {OWN_RESET[clock]})
                if foreign:
                    failures.append("%s (%s): %s reaches its asynchronous pin" % (register, clock, ", ".join(foreign)))
                foreign_clocks = sorted(launches - {clock})
                if foreign_clocks:
                    failures.append("%s (%s): a register of %s drives its asynchronous pin"
                                    % (register, clock, ", ".join(foreign_clocks)))
    except (CheckError, OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        print("check_resets: FAIL cannot check: %s" % error)
        return 2

    # Report by clock and reset, then every failure
    print("check_resets: %d flop bits, %d with an asynchronous set or reset in use, %d with it tied off"
          % (flops, sum(counts.values()), tied))
    for (clock, ports), count in sorted(counts.items()):
        print("check_resets: %s flops reset by %s: %d" % (clock, ports, count))
    for clock in OWN_RESET:
        if not any(key[0] == clock for key in counts):
            failures.append("no %s flop has an asynchronous reset" % clock)
    for failure in failures:
        print("check_resets: FAIL %s" % failure)
    if failures:
        print("check_resets: FAIL %d flop bits" % len(failures))
        return 1
    print("check_resets: PASS, every asynchronous pin is reached only by its own clock's reset and registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
