#!/usr/bin/env python3
"""Core utilization of the final layout."""

import argparse
import sys

from design_files import layout_lefs, read_def, read_lef

# Cells and macros over the core, in percent, without filler and decap
# (LEF class CORE SPACER). Tree, repair, tie, antenna and spare cells count.
# Two points either side of the target put the core side within 2% (about
# 43 um) of the side that gives exactly 52%. Further off, the core no longer
# fits the netlist it was sized for and the floorplan is redone.
TARGET = 52.0
BAND = (50.0, 54.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's settings")
    args = parser.parse_args()

    print(f"utilization: reading {args.def_file}")
    masters = read_lef(layout_lefs(args.config))
    layout = read_def(args.def_file, masters)
    left, bottom, right, top = layout.core
    core_area = (right - left) * (top - bottom)

    # Sum the cells inside the core
    areas = {"macros": 0.0, "cells": 0.0, "filler and decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    unplaced = 0
    for name, (master, box) in layout.components.items():
        if box is None:
            unplaced += 1
            continue
        if box[0] < left - 1e-3 or box[1] < bottom - 1e-3 or box[2] > right + 1e-3 or box[3] > top + 1e-3:
            continue
        cell_class = masters[master].cell_class
        kind = "macros" if cell_class.startswith("BLOCK") else "filler and decap" if cell_class == "CORE SPACER" else "cells"
        areas[kind] += (box[2] - box[0]) * (box[3] - box[1])
        counts[kind] += 1
    for kind in areas:
        print(f"utilization: {counts[kind]} {kind}, {areas[kind]:.0f} um2")
    if unplaced:
        print(f"utilization: FAIL, {unplaced} cells or macros are not placed")
        return 1

    utilization = 100.0 * (areas["macros"] + areas["cells"]) / core_area
    low, high = BAND
    print(f"utilization: core {right - left:.2f} x {top - bottom:.2f} um, {core_area:.0f} um2")
    message = f"{utilization:.2f}% of the core (cells and macros, no filler or decap), target {TARGET:.0f}%, band {low:.0f}% to {high:.0f}%"
    if not low <= utilization <= high:
        print(f"utilization: FAIL, {message}")
        return 1
    print(f"utilization: passed, {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
