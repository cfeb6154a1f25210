import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import textwrap

PROJECT = pathlib.Path(__file__).resolve().parent.parent

# units in the order of the data flow, each with the modules whose own cells it takes
UNITS = [
    ("window contexts", ["win_ctx"]),
    ("PHY capture, word FIFO and link control", ["phy_rx", "link_ctrl"]),
    ("stream buffers and read multiplexer", ["stream_buf"]),
    ("scheduler", ["sched"]),
    ("FFT control, address units and bank registers", ["fft_ctrl", "fft_addr", "fft_bank"]),
    ("butterfly", ["fft_bfly"]),
    ("twiddle multiplier", ["fft_cmul"]),
    ("twiddle table", ["fft_twiddle"]),
    ("equalizer control", ["eq_ctrl"]),
    ("equalizer input buffer", ["eq_buffer"]),
    ("interpolation", ["eq_interp"]),
    ("equalizer multiplier", ["eq_cmul"]),
    ("packing", ["eq_pack"]),
    ("weight store", ["wt_store"]),
    ("ring node", ["ring_node"]),
    ("register file", ["cfg_regs"]),
    ("east skid buffers", ["east_skid"]),
    ("clock gates and synchronizers", ["clk_gate", "sync_2ff", "rst_sync", "clk_mux_test"]),
    ("the rest (top-level glue)", ["pasodoble_feq", "eq_unit"]),
]

# one row for each instance of these
PER_INSTANCE = {"fft_cmul", "eq_cmul"}

# wrappers around a macro, counted with the unit above them
WRAPPERS = {"sram_256x128", "sram_256x64"}

FLOP_PREFIXES = ("DFF", "ASYNC_DFF", "DHL", "DLL")


def fail(message):
    sys.exit(f"size_by_unit: {message}")


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    modules = {}
    module = None
    hierarchy_cells = None
    in_hierarchy = False
    for line in path.read_text().splitlines():
        heading = re.match(r"=== (\S+) ===$", line)
        if heading:
            module = heading.group(1)
            modules[module] = {"types": collections.Counter(), "areas": {}, "cells": None, "chip": None}
            continue
        if line.startswith("=== design hierarchy"):
            module = None
            in_hierarchy = True
            continue
        if in_hierarchy:
            total = re.match(r"\s+(\d+)\s+(\S+) cells$", line)
            if total:
                hierarchy_cells = int(total.group(1))
            continue
        if module is None:
            continue
        entry = modules[module]
        total = re.match(r"\s+(\d+)\s+(\S+) cells$", line)
        if total:
            entry["cells"] = int(total.group(1))
            continue
        chip = re.match(r"\s+Chip area for module '\\?(\S+)': ([\d.]+)$", line)
        if chip:
            entry["chip"] = float(chip.group(2))
            continue
        cell = re.match(r"\s+(\d+)\s+(\d[\d.E+-]*)\s+(\S+)$", line)
        if cell:
            entry["types"][cell.group(3)] += int(cell.group(1))
            entry["areas"][cell.group(3)] = (int(cell.group(1)), cell.group(2))
    if not modules:
        fail(f"no module statistics in {path}")
    for name, entry in modules.items():
        if entry["cells"] is None or entry["chip"] is None:
            fail(f"module {name} in {path} has no cell total or no chip area")
        if sum(entry["types"].values()) != entry["cells"]:
            fail(f"the cell lines of {name} in {path} do not add up to its total of {entry['cells']}")
    if len(modules) > 1 and hierarchy_cells != sum(entry["cells"] for entry in modules.values()):
        fail(f"the modules in {path} do not add up to the total of its design hierarchy")
    return modules


def unit_areas(reports):
    # the report rounds large areas to three digits, so each cell's area comes from
    # its most precise line, or from a module that holds nothing else
    best = {}
    for modules in reports:
        for entry in modules.values():
            types = entry["types"]
            if len(types) == 1:
                (name, count), = types.items()
                best[name] = (float("inf"), entry["chip"] / count)
                continue
            for name, (count, text) in entry["areas"].items():
                if "E" in text:
                    continue
                if name not in best or count > best[name][0]:
                    best[name] = (count, float(text) / count)
    areas = {name: area for name, (_, area) in best.items()}
    for modules in reports:
        for module, entry in modules.items():
            missing = [name for name in entry["types"] if name not in areas]
            if missing:
                fail(f"no exact area for {', '.join(missing)}")
            summed = sum(count * areas[name] for name, count in entry["types"].items())
            if abs(summed - entry["chip"]) > 0.01 + 1e-5 * entry["chip"]:
                fail(f"cell areas of {module} add up to {summed:.3f}, not to its chip area {entry['chip']:.3f}")
    return areas


def tally(types, areas, macros):
    cells = sum(count for name, count in types.items() if name not in macros)
    area = sum(count * areas[name] for name, count in types.items() if name not in macros)
    flops = sum(count for name, count in types.items() if name.startswith(FLOP_PREFIXES))
    return cells, area, flops


def unit_of(module, modules_by_path):
    base, _, path = module.partition("$")
    if not path:
        path = base
    if base in WRAPPERS:
        # generate blocks have no module of their own
        parent = path.rsplit(".", 1)[0]
        while parent not in modules_by_path and "." in parent:
            parent = parent.rsplit(".", 1)[0]
        return unit_of(modules_by_path[parent], modules_by_path)
    for label, bases in UNITS:
        if base in bases:
            if base in PER_INSTANCE:
                return f"{label} (``{path.rsplit('.', 1)[1]}``)"
            return label
    fail(f"module {module} belongs to no unit")


def source_commit(files):
    try:
        commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", *files], cwd=PROJECT,
                                capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--", *files], cwd=PROJECT,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git cannot name the commit of the sources: {error}")
    return commit + (" with local changes" if changes else "")


def check_sources_read(report, files):
    # the sources must be older than the netlist that synthesis read from them, or
    # the commit named in the table is not the one synthesized
    base = report.parent
    checkpoint = base.parents[2].parent / "results" / base.relative_to(base.parents[2]) / "1_1_yosys_canonicalize.rtlil"
    if not checkpoint.is_file():
        fail(f"{checkpoint} is missing")
    newer = [name for name in files if (PROJECT / name).stat().st_mtime > checkpoint.stat().st_mtime]
    if newer:
        fail(f"{', '.join(newer)} changed after synthesis read it, run make size-table again")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hierarchical", type=pathlib.Path, help="synth_stat.txt of the synthesis that keeps every module")
    parser.add_argument("flat", type=pathlib.Path, help="synth_stat.txt of the flat synthesis")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--streams", type=int, required=True)
    args = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    macros = set(design["macros"])
    hierarchical = read_report(args.hierarchical)
    flat = read_report(args.flat)
    if len(flat) != 1:
        fail(f"{args.flat} holds {len(flat)} modules, not one flat netlist")
    areas = unit_areas([hierarchical, flat])

    # units
    modules_by_path = {module.partition("$")[2] or module: module for module in hierarchical}
    units = {}
    macro_count = collections.Counter()
    for module, entry in sorted(hierarchical.items()):
        label = unit_of(module, modules_by_path)
        if label not in units:
            units[label] = {"cells": 0, "area": 0.0, "flops": 0, "modules": collections.Counter()}
        cells, area, flops = tally(entry["types"], areas, macros)
        unit = units[label]
        unit["cells"] += cells
        unit["area"] += area
        unit["flops"] += flops
        if cells:
            unit["modules"][module.partition("$")[0]] += 1
        for name in macros:
            macro_count[name] += entry["types"][name]

    ordered = []
    for label, _ in UNITS:
        rows = [(name, unit) for name, unit in units.items() if name == label or name.startswith(label + " (")]
        if not rows or not all(unit["cells"] for _, unit in rows):
            fail(f"no cells in {label}")
        ordered.extend(rows)

    flat_entry = next(iter(flat.values()))
    flat_cells, flat_area, flat_flops = tally(flat_entry["types"], areas, macros)
    if flat_entry["types"]["fakeram_256x128"] != 3 * args.streams or macro_count["fakeram_256x128"] != 3 * args.streams:
        fail(f"the reports do not hold {3 * args.streams} buffer macros, so they are not at STREAMS {args.streams}")
    for name in macros:
        if flat_entry["types"][name] != macro_count[name]:
            fail(f"the two syntheses hold different numbers of {name}")

    # cells table
    total_cells = sum(unit["cells"] for _, unit in ordered)
    total_area = sum(unit["area"] for _, unit in ordered)
    total_flops = sum(unit["flops"] for _, unit in ordered)
    rows = []
    for label, unit in ordered:
        names = ", ".join(f"``{name}``" + (f" x {count}" if count > 1 else "") for name, count in unit["modules"].items())
        rows.append([label, names, f"{unit['cells']:,}", f"{unit['area']:,.1f}", f"{unit['flops']:,}"])
    rows.append(["total of the units", "", f"{total_cells:,}", f"{total_area:,.1f}", f"{total_flops:,}"])
    rows.append(["flat synthesis", "", f"{flat_cells:,}", f"{flat_area:,.1f}", f"{flat_flops:,}"])

    macro_rows = [[f"``{name}``", f"{macro_count[name]}", f"{macro_count[name] * areas[name]:,.1f}"]
                  for name in sorted(macros)]

    # difference to the flat netlist
    def kind_total(modules, prefixes):
        return sum(count for entry in modules.values() for name, count in entry["types"].items()
                   if name.startswith(prefixes))

    extra = total_cells - flat_cells
    extra_drivers = kind_total(hierarchical, ("INV", "BUF")) - kind_total(flat, ("INV", "BUF"))
    extra_flops = total_flops - flat_flops

    sources = design["files"] + ["flow/config.mk"]
    for report in (args.hierarchical, args.flat):
        check_sources_read(report, sources)
    commit = source_commit(sources)
    heading = (f"Standard cells by unit at ``STREAMS`` = {args.streams}, from the RTL at commit {commit}. The units "
               "come from a synthesis that keeps every module (``SYNTH_HIERARCHICAL`` = 1, "
               "``SYNTH_MINIMUM_KEEP_SIZE`` = 0) and otherwise has the flow's settings. The flat synthesis of the "
               "same RTL with the flow's settings is given below the total. Areas are the kit's Liberty areas at "
               "the slow corner.")
    difference = (f"The units add up to {total_cells:,} cells, {abs(extra):,} ({100 * abs(extra) / flat_cells:.1f}%) "
                  f"{'more' if extra >= 0 else 'fewer'} than the flat synthesis, because flattening lets synthesis "
                  "share and remove logic across modules. Of "
                  f"the difference, {extra_drivers:,} cells are inverters and buffers and {extra_flops:,} are flops. "
                  "The stream select of the buffer read lies in ``fft_ctrl`` and is counted under FFT control, and "
                  "the stream buffers hold the macro select of each stream.")
    lines = [
        f".. generated by make size-table{' release=2.0' if args.streams == 4 else ''} (flow/size_by_unit.py) "
        f"from two syntheses in {pathlib.Path(*args.hierarchical.parts[:2])}",
        "",
        *textwrap.wrap(heading, 78),
        "",
        *table(["unit", "modules", "cells", "area (um2)", "flops"], rows),
        "",
        *textwrap.wrap(difference, 78),
        "",
        "The macros are not standard cells and are counted apart.",
        "",
        *table(["macro", "instances", "area (um2)"], macro_rows),
        "",
    ]
    args.output.write_text("\n".join(lines))
    print(f"size_by_unit: {total_cells:,} cells in {len(ordered)} units, {flat_cells:,} flat, written to {args.output}")


if __name__ == "__main__":
    main()
