#!/usr/bin/env python3
# Table of the fast grade's rounds

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder of the rounds' reports")
parser.add_argument("--rounds", nargs="+", required=True, help="round names in order")
parser.add_argument("--start", required=True, help="sign-off timing of the first round's start")
parser.add_argument("--timing", nargs="+", required=True, help="sign-off timing after each round")
args = parser.parse_args()
if len(args.timing) != len(args.rounds):
    sys.exit("rounds: one timing folder is needed for each round")

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


# Read worst slack, total negative slack and failing endpoints of a sign-off table
def signoff_figures(folder, mode, corner):
    path = Path(folder) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not path.is_file():
        sys.exit(f"rounds: no sign-off table {path}")
    worst = {}
    total = {"max": 0.0, "min": 0.0}
    fails = {"max": 0, "min": 0}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and float(fields[4]) < 0:
            total[fields[1]] += float(fields[4])
            fails[fields[1]] += 1
    if set(worst) != {"max", "min"}:
        sys.exit(f"rounds: no worst slack in {path}")
    return worst, total, fails


# Read the session's figures of a round
def session_figures(round_name, label):
    path = Path(args.reports) / f"{round_name}_{label}.txt"
    if not path.is_file():
        sys.exit(f"rounds: no session report {path}")
    figures = {}
    pattern = (r"^\S+ " + label + r" (\w+): setup WNS (\S+) ns, TNS (\S+) ns, (\d+) failing; "
               r"hold WNS (\S+) ns, TNS (\S+) ns, (\d+) failing")
    for line in path.read_text().splitlines():
        match = re.match(pattern, line)
        if match:
            corner = match.group(1)
            figures[corner] = [float(value) for value in match.groups()[1:]]
    if set(figures) != set(CORNERS):
        sys.exit(f"rounds: {path} lacks a corner")
    return figures


def line(label, values):
    return f"  {label:<28}" + "".join(f"{value:>12}" for value in values)


start = args.start
for round_name, after in zip(args.rounds, args.timing):
    changes = Path(args.reports) / f"{round_name}_changes.txt"
    if not changes.is_file():
        sys.exit(f"rounds: no change report {changes}")
    first = changes.read_text().splitlines()[0]
    counts = re.search(r"(\d+) resized, (\d+) added, (\d+) moved, (\d+) removed", first)
    if not counts:
        sys.exit(f"rounds: no change counts in {changes}")
    kinds = {}
    for entry in changes.read_text().splitlines()[1:]:
        words = entry.split()
        if words[0] == "added":
            kinds[f"added {words[2]}"] = kinds.get(f"added {words[2]}", 0) + 1
        elif words[0] == "resized":
            kinds[f"resized to {words[3]}"] = kinds.get(f"resized to {words[3]}", 0) + 1
    print(f"{round_name}: {counts.group(1)} resized, {counts.group(2)} added, {counts.group(3)} moved, "
          f"{counts.group(4)} removed")
    for kind, count in sorted(kinds.items()):
        print(f"  {count:>5} {kind}")
    print(line("func, ns", ["setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"]))
    for corner in CORNERS:
        for label, folder in (("sign-off before", start), ("sign-off after", after)):
            worst, total, fails = signoff_figures(folder, "func", corner)
            print(line(f"{corner} {label}", [f"{worst['max']:.3f}", f"{total['max']:.3f}", fails["max"],
                                             f"{worst['min']:.3f}", f"{total['min']:.3f}", fails["min"]]))
        for label in ("before", "after"):
            values = session_figures(round_name, label)[corner]
            print(line(f"{corner} session {label}", [f"{values[0]:.3f}", f"{values[1]:.3f}", int(values[2]),
                                                     f"{values[3]:.3f}", f"{values[4]:.3f}", int(values[5])]))
    print(line("shift, ns", ["setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"]))
    for corner in CORNERS:
        for label, folder in (("sign-off before", start), ("sign-off after", after)):
            worst, total, fails = signoff_figures(folder, "shift", corner)
            print(line(f"{corner} {label}", [f"{worst['max']:.3f}", f"{total['max']:.3f}", fails["max"],
                                             f"{worst['min']:.3f}", f"{total['min']:.3f}", fails["min"]]))
    start = after
