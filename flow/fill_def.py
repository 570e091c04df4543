#!/usr/bin/env python3
"""Metal fill of the GDS into a DEF."""

import argparse
import os
import sys
import time

FILL_NET = "FILL_GROUNDED"


def log(message):
    print(f"fill def: {message}", flush=True)


# Read the fill boxes that flow/gds.py fill-shapes writes
def read_shapes(path):
    shapes = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 5:
                raise SystemExit(f"fill def: unread line {number} in {path}: {line.strip()}")
            x1, y1, x2, y2 = (int(word) for word in words[1:])
            if x2 <= x1 or y2 <= y1:
                raise SystemExit(f"fill def: empty box on line {number} in {path}")
            shapes.append((words[0], x1, y1, x2, y2))
    if not shapes:
        raise SystemExit(f"fill def: no fill boxes in {path}")
    return shapes


def fills_section(shapes):
    yield f"FILLS {len(shapes)} ;\n"
    for layer, x1, y1, x2, y2 in shapes:
        yield f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n"
    yield "END FILLS\n"


# Write each box as a flush-ended path along its longer side, as the
# database writes a special wire
def special_net(shapes):
    yield f"    - {FILL_NET} + USE GROUND\n"
    for index, (layer, x1, y1, x2, y2) in enumerate(shapes):
        lead = "      + ROUTED" if index == 0 else "      NEW"
        if x2 - x1 > y2 - y1:
            width = y2 - y1
            middle = (y1 + y2) // 2
            path = f"( {x1} {middle} ) ( {x2} {middle} )"
        else:
            width = x2 - x1
            middle = (x1 + x2) // 2
            path = f"( {middle} {y1} ) ( {middle} {y2} )"
        # A path of odd width has no centre line on the database grid
        if width % 2:
            raise SystemExit(f"fill def: box {x1} {y1} {x2} {y2} on {layer} has an odd width")
        yield f"{lead} {layer} {width} + SHAPE FILLWIRE {path}\n"
    yield "    ;\n"


def convert(args):
    start = time.time()
    shapes = read_shapes(args.shapes)
    counts = {}
    for shape in shapes:
        counts[shape[0]] = counts.get(shape[0], 0) + 1
    log(f"read {len(shapes)} boxes from {args.shapes}: "
        + ", ".join(f"{layer} {count}" for layer, count in counts.items()))

    # Copy the DEF and add the fill before the special nets
    # The copy is written beside the output and renamed at the end, so that
    # a failed run leaves no DEF for make to take as done.
    units = None
    placed = False
    partial = args.output + ".partial"
    try:
        with open(args.def_file) as source, open(partial, "w") as out:
            for line in source:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                    if units != 1000:
                        raise SystemExit(f"fill def: {args.def_file} has {units} units a micron, the fill 1000")
                elif words[:1] == ["FILLS"] or words[:2] == ["-", FILL_NET]:
                    raise SystemExit(f"fill def: {args.def_file} already holds fill")
                elif words[:1] == ["SPECIALNETS"]:
                    if units is None:
                        raise SystemExit(f"fill def: no UNITS line before the special nets in {args.def_file}")
                    if args.form == "fills":
                        out.writelines(fills_section(shapes))
                        placed = True
                    else:
                        line = f"SPECIALNETS {int(words[1]) + 1} ;\n"
                elif words == ["END", "SPECIALNETS"] and args.form == "special":
                    out.writelines(special_net(shapes))
                    placed = True
                out.write(line)
        if not placed:
            raise SystemExit(f"fill def: no SPECIALNETS section in {args.def_file}")
        os.replace(partial, args.output)
    finally:
        if os.path.exists(partial):
            os.remove(partial)
    log(f"wrote {args.output} with the fill as {args.form} in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF without fill")
    parser.add_argument("shapes", help="fill boxes, a layer and four corners in database units a line")
    parser.add_argument("--form", choices=("fills", "special"), default="fills",
                        help="a FILLS section, or the wires of a grounded special net")
    parser.add_argument("--output", required=True)
    convert(parser.parse_args())
    return 0


if __name__ == "__main__":
    sys.exit(main())
