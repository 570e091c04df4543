#!/usr/bin/env python3
"""Distance from every core point to the nearest spare-cell group."""

import argparse
import csv
import math
import os
import re
import sys

import numpy

from design_files import layout_lefs, read_def, read_lef

# Straight-line distance to the centre of a spare-cell group, over the whole
# core with the macros, sampled on a 10 um grid that includes the core edges.
LIMIT_UM = 200.0
STEP_UM = 10.0
SPARE_NAME = re.compile(r"^(spare_\d+)_")
TIED_INPUT = re.compile(r"^\S+ (low from spare_\d+_tie_\d+|on the spare clock tree \(\S+\))$")


def listed_spares(path):
    """Instances and their groups from the back end's spare-cell map."""
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    header = rows[0] if rows and "instance" in rows[0] else None
    instance = header.index("instance") if header else 0
    group = header.index("group") if header and "group" in header else None
    return {row[instance]: row[group] if group is not None else row[instance] for row in rows[1 if header else 0:]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--spares", default="build/flow/spares.tsv", help="spare-cell map from the back end")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's settings")
    parser.add_argument("--map", help="spare-cell map (CSV) with each cell's state; groups with a used cell are left out")
    parser.add_argument("--all-free", action="store_true",
                        help="fail on a used group or an input that is not tied low or on the spare clock tree")
    args = parser.parse_args()

    print(f"spares: reading {args.def_file}")
    masters = read_lef(layout_lefs(args.config))
    layout = read_def(args.def_file, masters)

    # Find the spare cells and their groups
    if os.path.exists(args.spares):
        groups = listed_spares(args.spares)
        missing = [name for name in groups if name not in layout.components]
        if missing:
            print(f"spares: FAIL, {len(missing)} cells of {args.spares} are not in the layout, such as {missing[0]}")
            return 1
        print(f"spares: {len(groups)} spare cells listed in {args.spares}")
    else:
        groups = {name: SPARE_NAME.match(name).group(1) for name in layout.components if SPARE_NAME.match(name)}
        print(f"spares: no {args.spares}, so the cells named spare_N_*: {len(groups)}")
    unplaced = [name for name in groups if layout.components[name][1] is None]
    if unplaced:
        print(f"spares: FAIL, {len(unplaced)} spare cells are not placed, such as {unplaced[0]}")
        return 1
    if not groups:
        print("spares: FAIL, the layout has no spare cells")
        return 1
    # Leave out the groups that an ECO has drawn on
    if args.map:
        if not os.path.exists(args.map):
            print(f"spares: FAIL, there is no spare-cell map {args.map}")
            return 1
        rows = list(csv.DictReader(line for line in open(args.map) if not line.startswith("#")))
        if not rows or "state" not in rows[0] or "group" not in rows[0]:
            print(f"spares: FAIL, {args.map} has no group and state columns")
            return 1
        states = {row["state"] for row in rows}
        if not states <= {"free", "used"}:
            print(f"spares: FAIL, {args.map} has states other than free and used: {sorted(states - {'free', 'used'})}")
            return 1
        used = sorted({row["group"] for row in rows if row["state"] == "used"})
        if args.all_free:
            loose = [f"{row['instance']} {pin.strip()}" for row in rows for pin in row["inputs"].split(";")
                     if pin.strip() and not TIED_INPUT.match(pin.strip())]
            print(f"spares: {len({row['group'] for row in rows})} groups and {len(rows)} cells in {args.map}")
            if used or loose:
                print(f"spares: FAIL, {len(used)} used groups ({', '.join(used[:5]) or 'none'}) and "
                      f"{len(loose)} inputs not tied off ({'; '.join(loose[:3]) or 'none'})")
                return 1
            print("spares: every group is free, with its inputs tied low and its flop on the spare clock tree")
        groups = {name: group for name, group in groups.items() if group not in used}
        print(f"spares: {len(used)} groups with a used cell left out ({', '.join(used) or 'none'}), per {args.map}")
    members = {}
    for name, group in groups.items():
        box = layout.components[name][1]
        members.setdefault(group, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    centres = numpy.array([numpy.mean(points, axis=0) for points in members.values()])
    spread = max(numpy.hypot(*(numpy.array(points) - centre).T).max() for points, centre in zip(members.values(), centres))
    print(f"spares: {len(members)} groups, cells at most {spread:.1f} um from their group's centre")

    # Sample the core
    left, bottom, right, top = layout.core
    xs = numpy.linspace(left, right, math.ceil((right - left) / STEP_UM) + 1)
    ys = numpy.linspace(bottom, top, math.ceil((top - bottom) / STEP_UM) + 1)
    print(f"spares: sampling the core {right - left:.1f} x {top - bottom:.1f} um on {len(xs)} x {len(ys)} points")
    nearest = numpy.empty((len(ys), len(xs)))
    for row, y in enumerate(ys):
        dx = xs[:, None] - centres[None, :, 0]
        dy = y - centres[None, :, 1]
        nearest[row] = numpy.sqrt(dx * dx + dy * dy).min(axis=1)

    worst = numpy.unravel_index(nearest.argmax(), nearest.shape)
    far = int((nearest > LIMIT_UM).sum())
    worst_text = f"farthest point ({xs[worst[1]]:.0f}, {ys[worst[0]]:.0f}) um is {nearest[worst]:.1f} um from a spare group"
    if far:
        print(f"spares: FAIL, {far} of {nearest.size} points lie over {LIMIT_UM:.0f} um from a spare group, {worst_text}")
        return 1
    print(f"spares: passed, {worst_text}, limit {LIMIT_UM:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
