#!/usr/bin/env python3
"""Sort the violating endpoints of a path summary into the block's path classes."""
import argparse
import re
import sys

PORT_GROUPS = [
    ("send port", re.compile(r"^snd_")),
    ("requeue port", re.compile(r"^rq_")),
    ("loss and ack ports", re.compile(r"^(loss|ack)_")),
    ("through bus", re.compile(r"^dma_")),
    ("APB", re.compile(r"^apb_")),
    ("scan ports", re.compile(r"^(scan_|test_mode)")),
    ("resets", re.compile(r"^(rst_n|presetn)$")),
]


def port_group(name):
    for label, pattern in PORT_GROUPS:
        if pattern.match(name):
            return label
    return "other port"


def classify(start, end):
    start_port = "/" not in start
    end_port = "/" not in end
    if start_port:
        return f"input: {port_group(start)}"
    if end_port:
        return f"output: {port_group(end)}"
    if "u_thru" in start or "u_thru" in end:
        return "through-bus stations"
    if "u_csr" in start or "u_csr" in end:
        return "APB crossing"
    if "u_walk.u_xbar" in start and "u_walk.g_bank" in end:
        return "hop: crossbar to bank"
    if "u_walk.g_bank" in start and "u_walk.u_xbar" in end:
        return "hop: bank to crossbar"
    if "u_walk.g_walker" in start and "u_walk.u_xbar" in end:
        return "hop: walker to crossbar"
    if "u_walk.u_xbar" in start and "u_walk.g_walker" in end:
        return "hop: crossbar to walker"
    if "u_walk.g_bank" in start and "u_walk.g_bank" in end:
        return "hop: inside a bank"
    if "u_frame.u_stab" in start and "u_frame.u_stab" in end:
        return "stream table read-modify-write"
    if "u_frame.u_stab" in start:
        return "stream table to frame logic"
    if start.startswith("u_ctrl") and end.startswith("u_walk"):
        return "control to walk"
    if start.startswith("u_ctrl") and end.startswith("u_ctrl"):
        return "control (events, send, reclaim)"
    return f"other: {unit(start)} to {unit(end)}"


def unit(name):
    return re.sub(r"\[\d+\]", "", ".".join(name.split(".")[:2]).split("$")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="report_checks -format summary output")
    args = parser.parse_args()
    classes = {}
    parsed = 0
    with open(args.summary) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "Startpoint" or set(fields[0]) == {"-"}:
                continue
            if line.strip() == "No paths found.":
                continue
            match = re.match(r"^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$", line.strip())
            if not match:
                sys.exit(f"unparsed line: {line.rstrip()}")
            start, end, slack = match.group(1), match.group(2), float(match.group(3))
            label = classify(start, end)
            entry = classes.setdefault(label, [0, float("inf"), 0.0])
            entry[0] += 1
            entry[1] = min(entry[1], slack)
            entry[2] += min(slack, 0.0)
            parsed += 1
    print(f"{'class':42s} {'count':>6s} {'WNS (ps)':>9s} {'TNS (ps)':>10s}")
    for label, (count, worst, total) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{label:42s} {count:6d} {worst:9.1f} {total:10.1f}")
    print(f"{'all':42s} {parsed:6d} {min((c[1] for c in classes.values()), default=float('nan')):9.1f} "
          f"{sum(c[2] for c in classes.values()):10.1f}")


if __name__ == "__main__":
    main()
