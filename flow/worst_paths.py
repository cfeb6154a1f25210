#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("timing", help="the sign-off run's timing folder")
parser.add_argument("--count", type=int, default=10)
args = parser.parse_args()

# what limits a path, by the names along it
limits = [
    (r"u_phy/|u_phy_rx\.capture", "PHY capture"),
    (r"u_phy_rx\.", "word FIFO"),
    (r"u_fft\.(u_bfly|u_twiddle|bank|u_addr)", "bank loop"),
    (r"u_fft\.|u_sched", "FFT control"),
    (r"g_stream\[\d\]\.u_buf|u_buffer_read|\.u_sram", "buffer read path"),
    (r"u_eq\.u_cmul|u_eq\.u_interp", "equalizer multiplier"),
    (r"^(wt|rs|eq)_|u_(wt|rs|eq)_skid", "east ports"),
    (r"^ring_|u_ring", "register ring"),
    (r"^scan_|scan_lockup", "scan"),
    (r"u_core_rst|u_ring_rst|u_phy_rst|_rst_n", "reset"),
]

ports = set()


def limited_by(start, end):
    for pattern, name in limits:
        if re.search(pattern, end) or re.search(pattern, start):
            return name
    return "core logic"


def read(mode, corner):
    facts = Path(args.timing) / mode / corner / "sta.tsv"
    if not facts.is_file():
        sys.exit(f"worst paths: no {facts}")
    rows = []
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"worst paths: unread line in {facts}: {line}")
        rows.append((float(fields[4]) * 1000.0, fields[1], fields[2], fields[5], fields[6]))
    if not rows:
        sys.exit(f"worst paths: no slack in {facts}")
    return sorted(rows)


def table(title, rows):
    print(title)
    print()
    print("=========  ================================================  ================================================  ====================")
    print("slack ps   start                                             end                                               limited by")
    print("=========  ================================================  ================================================  ====================")
    for slack, _, _, end, start in rows:
        print(f"{slack:9.1f}  {start:48.48}  {end:48.48}  {limited_by(start, end)}")
    print("=========  ================================================  ================================================  ====================")
    print()


func_ss = read("func", "SS")
table(f"The {args.count} worst setup endpoints in func at SS",
      [row for row in func_ss if row[1] == "max"][:args.count])
for mode in ("func", "shift"):
    rows = read(mode, "FF")
    table(f"The {args.count // 2} worst hold endpoints in {mode} at FF", [row for row in rows if row[1] == "min"][:args.count // 2])

# port paths in func, by direction; the scan ports carry no data in func
data_ports = r"(wt|rs|eq|ring)_"
print("Worst port paths in func")
print()
print("==========  =====  =========  ========================================")
print("direction   check  slack ps   start -> end")
print("==========  =====  =========  ========================================")
for corner in ("SS", "FF"):
    rows = read("func", corner)
    for delay, check in (("max", "setup"), ("min", "hold")):
        inputs = [row for row in rows if row[1] == delay and row[4] in ports and re.match(data_ports, row[4])]
        outputs = [row for row in rows if row[1] == delay and row[2].startswith("output") and re.match(data_ports, row[3])]
        for direction, found in (("input", inputs), ("output", outputs)):
            if not found:
                sys.exit(f"worst paths: no {direction} {check} path at {corner}")
            slack, _, _, end, start = found[0]
            print(f"{direction:10}  {check:5}  {slack:9.1f}  {corner}: {start} -> {end}")
print("==========  =====  =========  ========================================")
