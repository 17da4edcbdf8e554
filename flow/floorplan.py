#!/usr/bin/env python3
"""Outline of cnr from its synthesized cell area."""

import argparse
import gzip
import json
import math
import re
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
UTILIZATION = 0.52
HOLD_BUFFERS_PER_INPUT = 3
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
ROW_HEIGHT = 0.27
MARGIN = 4 * ROW_HEIGHT

# Outline fixed at RTL freeze (commit 26f8f5a); later syntheses are held to it
FROZEN_DIE = (352.620, 176.310)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def lef_macro(path):
    text = path.read_text()
    width, height = map(float, re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups())
    inputs = 0
    for pin, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if re.search(r"DIRECTION\s+INPUT", body) and "USE CLOCK" not in body and pin != "clk":
            inputs += 1
    return width, height, inputs


def synthesized_cells(stat_path):
    cells = {}
    text = Path(stat_path).read_text()

    # A hierarchical netlist has a table for each module, then the whole design's
    if "=== design hierarchy ===" in text:
        text = text.split("=== design hierarchy ===")[1]

    # The cell table follows the line with the total count
    table = False
    for line in text.splitlines():
        found = re.match(r"\s+(\d+)\s+(\d[0-9.eE+-]*)\s+(\S+)\s*$", line)
        if not found:
            continue
        if found.group(3) == "cells":
            table = True
        elif table:
            cells[found.group(3)] = (int(found.group(1)), float(found.group(2)))
    if not cells:
        raise SystemExit(f"{stat_path}: no cell table")

    # The table must add up to the design's area, or it was misread
    total = re.search(r"Chip area for (?:top )?module '\\cnr': ([0-9.]+)", text)
    summed = sum(area for count, area in cells.values())
    if not total or abs(summed - float(total.group(1))) > 0.01 * float(total.group(1)):
        raise SystemExit(f"{stat_path}: the cell table gives {summed:.0f} um2 against the design's "
                         + (total.group(1) if total else "missing total"))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="synth_stat.txt of the synthesis run")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--record", required=True, help="JSON with the figures behind the outline")
    args = parser.parse_args()

    macro_names = json.loads(Path(args.design).read_text())["macros"]
    cells = synthesized_cells(args.stat)
    areas = liberty_areas(sorted((PLATFORM / "lib/NLDM").glob("asap7sc7p5t_SEQ_LVT_SS_*.lib"))
                          + sorted((PLATFORM / "lib/NLDM").glob("asap7sc7p5t_INVBUF_LVT_SS_*.lib.gz")))

    # Macros by their LEF outline
    macro_area = 0.0
    sram_inputs = 0
    macro_count = 0
    for name in macro_names:
        count = cells.get(name, (0, 0.0))[0]
        width, height, inputs = lef_macro(PLATFORM / "lef" / f"{name}.lef")
        macro_area += count * width * height
        sram_inputs += count * inputs
        macro_count += count

    # Standard cells as synthesized
    cell_area = sum(area for name, (count, area) in cells.items() if name not in macro_names)
    cell_count = sum(count for name, (count, area) in cells.items() if name not in macro_names)

    # Scan swap growth, each flop against its scan twin
    scan_area = 0.0
    flops = 0
    for name, (count, area) in cells.items():
        found = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", name)
        if found:
            edge, drive, _ = found.groups()
            scan_area += count * (areas[f"SDF{edge}x{drive}_ASAP7_75t_L"] - areas[f"DFF{edge}QNx{drive}_ASAP7_75t_L"])
            flops += count

    # Core: cells, scan growth, SRAM hold buffers and macros at 52% use
    hold_area = HOLD_BUFFERS_PER_INPUT * sram_inputs * areas[HOLD_BUFFER]
    core_area = (cell_area + scan_area + hold_area + macro_area) / UTILIZATION

    # Die 2:1 with the margin all round: (2H - 2m)(H - 2m) = core area
    a, b, c = 2.0, -6.0 * MARGIN, 4.0 * MARGIN * MARGIN - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = math.ceil((die_height - 2 * MARGIN) / ROW_HEIGHT) * ROW_HEIGHT
    sized_die = (2 * (core_height + 2 * MARGIN), core_height + 2 * MARGIN)
    die_width, die_height = FROZEN_DIE
    core_width = die_width - 2 * MARGIN
    core_height = die_height - 2 * MARGIN

    figures = {
        "cells": cell_count,
        "flops": flops,
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "sram_inputs": sram_inputs,
        "hold_area_um2": round(hold_area, 1),
        "macros": macro_count,
        "macro_area_um2": round(macro_area, 1),
        "utilization": UTILIZATION,
        "sized_die_um": [round(sized_die[0], 3), round(sized_die[1], 3)],
        "starting_utilization": round((cell_area + scan_area + hold_area + macro_area)
                                      / (core_width * core_height), 4),
        "core_area_um2": round(core_width * core_height, 1),
        "die_um": [round(die_width, 3), round(die_height, 3)],
        "core_um": [MARGIN, MARGIN, round(MARGIN + core_width, 3), round(MARGIN + core_height, 3)],
    }
    Path(args.record).write_text(json.dumps(figures, indent=2) + "\n")
    include = (
        "# Written by flow/floorplan.py; outline fixed at RTL freeze, sized from the synthesized cell area\n"
        f"# cells {cell_area:.1f} + scan {scan_area:.1f} + SRAM hold {hold_area:.1f}"
        f" + macros {macro_area:.1f} um2, at {UTILIZATION:.0%}\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}\n")

    # Rewritten only on a change, so that make sees the outline move
    out = Path(args.out)
    if not out.exists() or out.read_text() != include:
        out.write_text(include)
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
