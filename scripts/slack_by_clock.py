#!/usr/bin/env python3
# Sign-off slack by clock

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir", help="folder of a sign-off run")
parser.add_argument("--mode", default="func")
args = parser.parse_args()
timing = pathlib.Path(args.signoff_dir) / "timing" / args.mode
corners = sorted(path for path in timing.glob("*") if (path / "sta.tsv").is_file())
if not corners:
    sys.exit(f"slack: FAIL no sta.tsv under {timing}")

rows = []
for corner in corners:
    clock_of = {}
    port_clock = {}
    worst = {}
    lines = (corner / "sta.tsv").read_text().splitlines()

    # Map register clock pins and ports to their clocks
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "sink":
            clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            clock = next(field for field in fields if field.startswith("clocks:"))[len("clocks:"):]
            port_clock[fields[-1][len("ports:"):]] = clock

    # Take the worst slack of each kind and clock
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        delay, check, is_port, slack, end, start = fields[1], fields[2], fields[3], float(fields[4]), fields[5], fields[6]
        end_clock = port_clock.get(end) if is_port == "1" else clock_of.get(end.rsplit("/", 1)[0])
        start_clock = port_clock.get(start, clock_of.get(start.rsplit("/", 1)[0]))
        # A memory's pins take the clock of the register on the other end of the path
        if start_clock is None and ".u_macro/" in start:
            start_clock = end_clock
        if end_clock is None and ".u_macro/" in end:
            end_clock = start_clock
        gating = end_clock is None and re.search(r"\.u_cell/(SCE|GATE)$", end)
        if gating:
            end_clock = start_clock
        if end_clock is None or start_clock is None:
            sys.exit(f"slack: FAIL no clock for {start} to {end} in {corner}")
        if gating:
            kind = f"gating {end_clock}"
        elif check.startswith("recovery") or check.startswith("removal"):
            kind = f"{check} {end_clock}"
        elif start_clock != end_clock:
            kind = f"crossing {start_clock} to {end_clock}"
        else:
            kind = f"{'setup' if delay == 'max' else 'hold'} {end_clock}"
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, start, end)
    if not worst:
        sys.exit(f"slack: FAIL no slack rows in {corner}")
    for kind, (slack, start, end) in sorted(worst.items()):
        rows.append((corner.name, kind, slack, start, end))

# Print one line for each corner, kind and clock
for corner, kind, slack, start, end in rows:
    print(f"{corner:18s} {kind:28s} {slack:+8.3f} ns  {start} -> {end}")
