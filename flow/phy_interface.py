#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="the logs of flow/phy_interface.tcl, one a corner")
parser.add_argument("--spoil-ps", type=float, default=0.0, help="take this much from every slack")
args = parser.parse_args()

# worst setup at SS, worst hold at SS and FF, in func
wanted = [("data", "max", "SS"), ("data", "min", "SS"), ("data", "min", "FF"),
          ("tag", "max", "SS"), ("tag", "min", "SS"), ("tag", "min", "FF"),
          ("valid", "max", "SS"), ("valid", "min", "SS"), ("valid", "min", "FF"),
          ("crossing", "max", "SS"), ("crossing", "min", "SS"), ("crossing", "min", "FF")]

found = {}
for corner in ("SS", "FF"):
    log = Path(args.folder) / f"{corner}.log"
    if not log.is_file():
        sys.exit(f"phy interface: no {log}")
    for line in log.read_text().splitlines():
        if not line.startswith("path "):
            continue
        fields = line.split()
        if len(fields) == 5 and fields[4] == "none":
            found[tuple(fields[1:4])] = None
        elif len(fields) == 7:
            found[tuple(fields[1:4])] = (float(fields[4]) - args.spoil_ps, fields[5], fields[6])
        else:
            sys.exit(f"phy interface: unread line in {log}: {line}")

failed = False
print(f"{'paths':9} {'check':9} {'slack ps':>9}  start -> end")
for key in wanted:
    name, delay, corner = key
    label = f"{'setup' if delay == 'max' else 'hold'} {corner}"
    if key not in found:
        print(f"{name:9} {label:9} {'missing':>9}")
        failed = True
    elif found[key] is None:
        # the crossing carries set_false_path -hold between the unrelated clocks
        if name != "crossing" or delay != "min":
            failed = True
        print(f"{name:9} {label:9} {'none':>9}  no path timed")
    else:
        slack, start, end = found[key]
        print(f"{name:9} {label:9} {slack:9.1f}  {start} -> {end}")
        failed = failed or slack < 0

sys.exit(1 if failed else 0)
