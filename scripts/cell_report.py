#!/usr/bin/env python3
"""Summarize a Yosys stat report: cells, threshold-voltage shares, flops, clock gates and area."""

import argparse
import re
import sys

CELL_LINE = re.compile(r"^\s+(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+)$")


def summarize(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = CELL_LINE.match(line.rstrip("\n"))
            if match and match.group(3) != "cells":
                count, area, name = match.groups()
                cells[name] = (int(count), float(area))
    if not cells:
        sys.exit(f"cell_report: no cell lines in {path}")
    summary = {"cells": 0, "LVT": 0, "RVT": 0, "SLVT": 0, "flops": 0, "clock_gates": 0,
               "buffers": 0, "macros": 0, "cell_area_um2": 0.0, "macro_area_um2": 0.0}
    for name, (count, area) in cells.items():
        vt = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if not vt:
            summary["macros"] += count
            summary["macro_area_um2"] += area
            continue
        summary["cells"] += count
        summary["cell_area_um2"] += area
        summary[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt.group(1)]] += count
        if re.match(r"(DFF|SDF)", name):
            summary["flops"] += count
        if name.startswith("ICG"):
            summary["clock_gates"] += count
        if name.startswith("BUF"):
            summary["buffers"] += count
    summary["slvt_pct"] = 100.0 * summary["SLVT"] / summary["cells"]
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", nargs="+")
    parser.add_argument("--compare", action="store_true", help="one column per report")
    args = parser.parse_args()
    summaries = [summarize(path) for path in args.stat]
    keys = list(summaries[0])
    if args.compare:
        print("%-16s" % "figure" + "".join("%14s" % path.split("/")[-3] for path in args.stat))
    for key in keys:
        values = "".join(("%14.1f" if isinstance(s[key], float) else "%14d") % s[key] for s in summaries)
        print("%-16s%s" % (key, values))


if __name__ == "__main__":
    main()
