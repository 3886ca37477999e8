#!/usr/bin/env python3
# Cut points of the K4 code fix

"""Cut points of the K4 code fix in the routed base netlist, proved by simulation."""

import argparse
import itertools
import random
import re
import sys

FORCED_CODE = 0b100
WORDS = 4096


def fail(message):
    print(f"cuts: FAIL {message}")
    sys.exit(1)


# Read cell functions
def read_liberty(path):
    functions = {}
    sequential = set()
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
            sequential.add(cell)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions, sequential


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", text)


# Read the netlist
def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = re.sub(r"\s+", "", net)
            if net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return instances


# Read the layers of each net's wires
def net_layers(def_path):
    text = open(def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    layers = {}
    for statement in re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S):
        name = statement.split()[1].replace("\\", "")
        used = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        used |= {re.match(r"(?:Top)?Via\d", via).group(0)
                 for via in re.findall(r"\) ((?:Top)?Via\w*)", statement)}
        layers[name] = used
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--held", required=True, help="layers that the fix must leave as they are")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--held-nets", required=True, help="file that gets the nets with wire on a held layer")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    functions, sequential = read_liberty(options.liberty)
    instances = read_netlist(options.netlist)
    print(f"cuts: {len(instances)} instances in {options.netlist}")
    layers = net_layers(options.def_file)
    held = set(options.held.split())
    with open(options.held_nets, "w") as handle:
        handle.write("".join(f"{net}\n" for net in sorted(layers) if layers[net] & held))

    # Map drivers and loads
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        outputs = functions.get(master, {})
        for pin, net in pins.items():
            if pin in outputs or master.startswith("RM_") and pin.startswith(("A_DOUT", "B_DOUT")) \
                    or master in sequential and pin in ("Q", "Q_N"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    mask = (1 << WORDS) - 1
    generator = random.Random(options.seed)
    rows = []

    for lane in range(4):
        prefix = f"g_lane[{lane}].u_lane."
        values = {}
        overrides = {}

        # Evaluate a net over the random words, registers and memories as inputs
        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'h0"):
                    values[current] = 0
                    stack.pop()
                    continue
                if current in ("1'b1", "1'h1"):
                    values[current] = mask
                    stack.pop()
                    continue
                driver = drivers.get(current)
                if driver is None:
                    values[current] = generator.getrandbits(WORDS)
                    stack.pop()
                    continue
                name, pin = driver
                master, pins = instances[name]
                if master in sequential or master.startswith("RM_"):
                    values[current] = generator.getrandbits(WORDS)
                    stack.pop()
                    continue
                if master == "sg13g2_tielo":
                    values[current] = 0
                    stack.pop()
                    continue
                if master == "sg13g2_tiehi":
                    values[current] = mask
                    stack.pop()
                    continue
                function = functions[master].get(pin)
                if function is None:
                    fail(f"no function for {master}/{pin}")
                inputs = [net for other, net in pins.items() if other != pin and other in function]
                missing = [net for net in inputs if net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                pin_values = {other: overrides.get((name, other), values[net])
                              for other, net in pins.items() if other in function}
                values[current] = eval(python_expression(function), {}, {"pins": pin_values}) & mask
                stack.pop()
            return values[net]

        # Name the lane's registers
        def register(name):
            net = prefix + name
            if net not in drivers:
                fail(f"register net {net} not found")
            return value(net)

        force = register("u_inserter.cfg_r3[10]")
        kind = [register(f"u_pipe.r3_kind[{bit}]") for bit in range(4)]
        live = register("u_pipe.r3_valid") & register("u_pipe.r3_owned")
        k4 = live & kind[3] & kind[2] & ~kind[1] & kind[0] & mask

        for bit in range(3):
            flop = f"{prefix}u_inserter.value_r4[{bit + 1}]$_DFF_P_"
            if flop not in instances:
                fail(f"register {flop} not found")
            d_net = instances[flop][1]["D"]
            old_d = value(d_net)
            read = register(f"u_ram.rd_data[{26 + bit}]")
            forward_mask = register(f"u_queue.fwd_mask[{6 + bit}]")
            forward_data = register(f"u_queue.fwd_data[{6 + bit}]")
            erdi = ((read & ~forward_mask) | (forward_data & forward_mask)) & mask
            code = (FORCED_CODE >> bit) & 1

            # The base must send the received bit in K4
            if (old_d ^ erdi) & k4:
                fail(f"lane {lane} bit {bit}: the base D of {flop} is not the ERDI bit in K4")

            # Collect the cone of the D pin
            cone = []
            seen = set()
            stack = [d_net]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = drivers.get(net)
                if driver is None:
                    continue
                master, pins = instances[driver[0]]
                if master in sequential or master.startswith("RM_") or master.startswith("sg13g2_tie"):
                    continue
                cone.append(net)
                stack.extend(other for pin, other in pins.items() if pin != driver[1])

            # Time the D pin with some input pins forced
            def patched_d(cuts):
                saved = dict(values)
                for net in cone:
                    values.pop(net, None)
                olds = {key: value(instances[key[0]][1][key[1]]) for key in cuts}
                for key, forced in cuts.items():
                    overrides[key] = ((force & (mask if forced else 0)) | (~force & olds[key])) & mask
                result = value(d_net)
                overrides.clear()
                values.clear()
                values.update(saved)
                return result

            def reaches_d_alone(net):
                fanout = set()
                stack = [net]
                reached = set()
                while stack:
                    current = stack.pop()
                    if current in reached:
                        continue
                    reached.add(current)
                    for name, pin in loads.get(current, []):
                        master, pins = instances[name]
                        if master in sequential or master.startswith("RM_"):
                            fanout.add((name, pin))
                            continue
                        for out_pin, out_net in pins.items():
                            if drivers.get(out_net) == (name, out_pin):
                                stack.append(out_net)
                return fanout == {(flop, "D")}

            def low(net):
                if net not in layers:
                    fail(f"net {net} is not in {options.def_file}")
                return not layers[net] & held

            wanted = ((k4 & force & (mask if code else 0)) | (k4 & ~force & erdi) | (~k4 & old_d)) & mask

            # Cut the net that carries the ERDI bit, in either polarity
            # The cut becomes new = force ? forced : old, with forced the code bit in the net's polarity.
            # Its wires are removed and routed anew, so it must have none on a held layer.
            candidates = []
            for net in cone:
                signal = value(net)
                if signal == erdi or signal == (~erdi & mask):
                    candidates.append((net, int(signal != erdi)))
            chosen = None
            for net, inverted in candidates:
                if not reaches_d_alone(net):
                    continue
                if not low(net):
                    print(f"cuts: lane {lane} bit {bit}: {net} passed over, it has wire on "
                          f"{' '.join(sorted(layers[net] & held))}")
                    continue
                cuts = {(name, pin): code ^ inverted for name, pin in loads[net]}
                if patched_d(cuts) == wanted:
                    chosen = cuts
                    break

            # Else cut the inputs of the gate that drives it, fewest first
            for net, inverted in candidates if chosen is None else []:
                if not reaches_d_alone(net):
                    continue
                name, out_pin = drivers[net]
                master, pins = instances[name]
                inputs = [pin for pin in pins if pin != out_pin and pin in functions[master][out_pin]]
                for size in range(1, len(inputs) + 1):
                    for subset in itertools.combinations(inputs, size):
                        if not all(low(pins[pin]) for pin in subset):
                            continue
                        for forced in (0, 1):
                            cuts = {(name, pin): forced for pin in subset}
                            if patched_d(cuts) == wanted:
                                chosen = cuts
                                break
                        if chosen:
                            break
                    if chosen:
                        break
                if chosen:
                    break
            if chosen is None:
                fail(f"lane {lane} bit {bit}: no cut of nets on the fix's layers gives the patched D "
                     f"({len(candidates)} nets carry the ERDI bit)")

            # Write one row for each net cut, with the pins that move to its gate
            by_net = {}
            for (name, pin), forced in chosen.items():
                net = instances[name][1][pin]
                by_net.setdefault((net, forced), []).append(f"{name}/{pin}")
            changed = bin((old_d ^ wanted) & mask).count("1")
            for part, ((net, forced), pins) in enumerate(sorted(by_net.items())):
                print(f"cuts: lane {lane} bit {bit} part {part}: net {net}, pins {' '.join(pins)}, "
                      f"forced {forced}, D differs in {changed} of {WORDS} words")
                rows.append(f"{lane}\t{bit}\t{part}\t{net}\t{forced}\t{prefix}u_inserter.cfg_r3[10]\t{' '.join(pins)}")

    with open(options.output, "w") as handle:
        handle.write("# lane\tbit\tpart\tcut net\tforced value\tforce net\tpins moved to the new gate\n")
        handle.write("\n".join(rows) + "\n")
    print(f"cuts: {len(rows)} cut points written to {options.output}")


if __name__ == "__main__":
    main()
