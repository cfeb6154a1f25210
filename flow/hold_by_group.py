#!/usr/bin/env python3
"""Hold slack by endpoint group, mode and corner, from sign-off's timing facts.

    hold_by_group.py TIMING [TIMING ...] [--bound-ps 6] [--labels LABEL ...]

Each argument is a sign-off run's timing folder (build/signoff/NAME/timing),
which holds MODE/CORNER/sta.tsv. The script prints, as an RST table, for
each mode at SS and FF and each group of endpoints (input ports, output
ports, internal data, scan inputs, macro inputs), the worst hold slack and
the number of endpoints under the bound, a column for each run, and the
worst setup slack of each mode and corner. It fails on a missing or unread
file.
"""
import argparse
import os
import sys

GROUPS = ["input_port", "output_port", "internal", "scan_input", "macro_input"]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


def read_facts(path):
    """The hold slacks by group, and the worst setup and hold, of one sta.tsv."""
    if not os.path.isfile(path):
        sys.exit(f"hold_by_group: {path} not found")
    macro_pins = set()
    rows = []
    worst = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin":
                macro_pins.add(fields[1])
            elif fields[0] == "slack":
                if len(fields) != 7:
                    sys.exit(f"hold_by_group: {path}:{number}: unread slack line")
                rows.append(fields)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000.0
    if not rows or set(worst) != {"max", "min"}:
        sys.exit(f"hold_by_group: {path} has no slacks or no worst line")
    groups = {group: [] for group in GROUPS}
    for _, side, role, is_port, slack, end, start in rows:
        if side != "min":
            continue
        if is_port == "1":
            group = "output_port"
        elif "/" not in start:
            group = "input_port"
        elif end in macro_pins:
            group = "macro_input"
        elif end.endswith("/SI"):
            group = "scan_input"
        else:
            group = "internal"
        groups[group].append(float(slack) * 1000.0)
    return groups, worst


def cell(slacks, bound):
    if not slacks:
        return "none"
    under = sum(1 for slack in slacks if slack < bound)
    return f"{min(slacks):+.2f} ({under})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", metavar="timing")
    parser.add_argument("--bound-ps", type=float, default=6.0)
    parser.add_argument("--labels", nargs="+", help="the runs' column headings")
    args = parser.parse_args()
    labels = args.labels or ([args.runs[0]] if len(args.runs) == 1 else ["before", "after"])
    if len(labels) != len(args.runs):
        sys.exit(f"hold_by_group: {len(args.runs)} runs and {len(labels)} labels")

    header = ["mode", "corner", "endpoints", *labels]
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            facts = [read_facts(os.path.join(run, mode, corner, "sta.tsv")) for run in args.runs]
            for group in GROUPS:
                lines.append([mode, corner, group.replace("_", " "), *[cell(groups[group], args.bound_ps) for groups, _ in facts]])
            lines.append([mode, corner, "worst hold", *[f"{worst['min']:+.2f}" for _, worst in facts]])
            lines.append([mode, corner, "worst setup", *[f"{worst['max']:+.2f}" for _, worst in facts]])
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Hold slack in ps by endpoint group, worst (endpoints under {args.bound_ps:g} ps)")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
