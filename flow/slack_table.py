#!/usr/bin/env python3
"""Setup slack of the flow's timing estimates against sign-off's, endpoint by endpoint.

    python3 flow/slack_table.py SIGNOFF_TSV LABEL=TABLE... [--count N] [--out FILE]

SIGNOFF_TSV is the fact table of a sign-off timing run at one corner and mode,
each TABLE one of flow/worst_paths.tcl. The worst N endpoints of sign-off are
listed with every table's slack there, and the differences over every endpoint
that all tables share are summed up.
"""

import argparse
import statistics
import sys


def signoff_slacks(path):
    slacks = {}
    starts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            if len(fields) < 7:
                sys.exit(f"slack_table: short slack line in {path}: {line.strip()}")
            value, end, start = float(fields[4]), fields[5], fields[6]
            if end not in slacks or value < slacks[end]:
                slacks[end] = value
                starts[end] = start
    return slacks, starts


def flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack", "start", "end"]:
            sys.exit(f"slack_table: {path} is not a table of flow/worst_paths.tcl")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"slack_table: unparsed line in {path}: {line.strip()}")
            value, end = float(fields[0]), fields[2]
            slacks[end] = min(value, slacks.get(end, value))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    signoff, starts = signoff_slacks(arguments.signoff)
    if not signoff:
        sys.exit(f"slack_table: no setup slack in {arguments.signoff}")
    labels = []
    flows = []
    for table in arguments.tables:
        label, _, path = table.partition("=")
        if not path:
            sys.exit(f"slack_table: '{table}' is not LABEL=TABLE")
        labels.append(label)
        flows.append(flow_slacks(path))

    shared = set(signoff)
    for flow in flows:
        shared &= set(flow)
    if not shared:
        sys.exit("slack_table: the tables share no endpoint with sign-off")

    lines = []
    worst = sorted(shared, key=lambda end: signoff[end])[: arguments.count]
    columns = ["sign-off"] + labels + [f"{label} - sign-off" for label in labels]
    lines.append("\t".join(["start", "end"] + columns))
    for end in worst:
        row = [starts[end], end, f"{signoff[end]:.3f}"]
        row += [f"{flow[end]:.3f}" for flow in flows]
        row += [f"{flow[end] - signoff[end]:+.3f}" for flow in flows]
        lines.append("\t".join(row))

    lines.append("")
    lines.append(f"{len(shared)} endpoints in every table; flow less sign-off, in ns:")
    lines.append("\t".join(["table", "mean", "95th percentile", "largest", "over the worst"]))
    for label, flow in zip(labels, flows):
        differences = sorted(flow[end] - signoff[end] for end in shared)
        on_worst = max(flow[end] - signoff[end] for end in worst)
        percentile = differences[min(len(differences) - 1, int(0.95 * len(differences)))]
        lines.append(f"{label}\t{statistics.mean(differences):+.3f}\t{percentile:+.3f}\t{differences[-1]:+.3f}\t{on_worst:+.3f}")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
