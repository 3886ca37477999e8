#!/usr/bin/env python3
"""Replay the G1 REI of one slot with one bit of the selected received total inverted.

Reads the REI_TRACE lines that rei_monitor.sv prints in runs of the unchanged design and, for the
chosen lane and slot, computes at every G1 word the REI that the design sends and the REI that it
would send if bit BIT of the selected received total were inverted (a mutant of the select in
tpoh_ho_ctx). The sent total of the changed design is carried from G1 to G1 as the RTL carries it.
The replay first checks its model of the RTL on the trace: the REI it computes and the sent total
it carries must equal the printed ones at every G1, or it fails.

    rei_replay.py --lane 1 --slot 10 --bit 2 LABEL=LOG ...

Prints one row per log: the G1 words of the slot, those with known and sync set, and the first
word where the two REI differ (a run that would catch the mutant), or 'none'. Exits 1 on a log
that is missing, has no trace, did not pass, or holds a line it cannot read.
"""
import argparse
import re
import sys

LINE = re.compile(r"^REI_TRACE (\S+) t=(\d+) (.*)$")
G1 = re.compile(r"^g1 slot=(\d+) known=([01]) sync=([01]) rcvd=(\d+) sent=(\d+) rei=(\d+)$")
REMOTE = re.compile(r"^remote slot=(\d+) total=(\d+)$")


def step(known, sync, rcvd, sent):
    """REI sent and the next sent total, as tpoh_ho_ctx forms them."""
    diff = (rcvd - sent) & 0xFF
    backlog = (diff >> 3) != 0
    rei = 0 if not (known and sync) else (8 if backlog else diff & 0xF)
    if not known:
        sent_next = sent
    elif sync and backlog:
        sent_next = ((((sent >> 3) + 1) & 0x1F) << 3) | (sent & 0x7)
    else:
        sent_next = rcvd
    return rei, sent_next


def replay(path, lane, slot, bit):
    inst = f".g_lane[{lane}].u_lane.u_ho.u_rei_monitor"
    mutated = None
    expected = None
    words = 0
    live = 0
    first = None
    passed = False
    traced = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text.startswith("BENCH PASS"):
                passed = True
            if not text.startswith("REI_TRACE"):
                continue
            traced = True
            match = LINE.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unread line: {text}")
            where, time, rest = match.group(1), int(match.group(2)), match.group(3)
            if rest == "reset":
                if where.endswith(inst):
                    mutated = None
                    expected = None
                continue
            if REMOTE.match(rest):
                continue
            g1 = G1.match(rest)
            if not g1:
                raise ValueError(f"{path}:{number}: unread line: {text}")
            if not where.endswith(inst) or int(g1.group(1)) != slot:
                continue
            known, sync, rcvd, sent, rei = (int(g1.group(k)) for k in range(2, 7))
            if expected is not None and sent != expected:
                raise ValueError(f"{path}:{number}: sent total {sent}, the replay carried {expected}")
            model_rei, expected = step(known, sync, rcvd, sent)
            if model_rei != rei:
                raise ValueError(f"{path}:{number}: REI {rei} printed, the replay gives {model_rei}")
            if mutated is None:
                mutated = sent
            mutated_rei, mutated = step(known, sync, rcvd ^ (1 << bit), mutated)
            words += 1
            live += known and sync
            if first is None and mutated_rei != rei:
                first = (time, rei, mutated_rei)
    if not traced:
        raise ValueError(f"{path}: no REI_TRACE line")
    if not passed:
        raise ValueError(f"{path}: the run did not print BENCH PASS")
    return words, live, first


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--slot", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("logs", nargs="+", metavar="LABEL=LOG")
    args = parser.parse_args()
    print(f"lane {args.lane}, slot {args.slot}, bit {args.bit} of the selected received total inverted")
    print(f"{'run':<36} {'G1':>4} {'live':>5}  first G1 whose REI differs")
    catches = 0
    for item in args.logs:
        label, _, path = item.partition("=")
        if not path:
            print(f"rei_replay: {item}: expected LABEL=LOG", file=sys.stderr)
            return 1
        try:
            words, live, first = replay(path, args.lane, args.slot, args.bit)
        except (OSError, ValueError) as error:
            print(f"rei_replay: {error}", file=sys.stderr)
            return 1
        if first:
            catches += 1
            text = f"t={first[0] / 1000:.0f} ns, REI {first[1]} against {first[2]}"
        else:
            text = "none"
        print(f"{label:<36} {words:>4} {live:>5}  {text}")
    print(f"runs that would catch it: {catches} of {len(args.logs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
