#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines."""

import argparse
import re
import sys

import klayout.db as kdb

# Lines wider than 5 um keep 5 um to a neighbour that runs beside them for
# over 50 um. The kit's deck has this rule only among its recommended rules,
# which its default run leaves out.
LAYER = "TopMetal2"
GDS_LAYER = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0

ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def via_boxes(text):
    """Boxes on the checked layer of each via that the DEF defines."""
    vias = {}
    for statement in section(text, "VIAS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        boxes = []
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers and LAYER in layers.groups():
            numbers = lambda key: [int(value) for value in re.search(rf"\+ {key}((?:\s+-?\d+)+)", statement).group(1).split()]
            cut_x, cut_y = numbers("CUTSIZE")
            space_x, space_y = numbers("CUTSPACING")
            enclosure = numbers("ENCLOSURE")
            rows, columns = numbers("ROWCOL")
            origin = numbers("ORIGIN") if "+ ORIGIN" in statement else [0, 0]
            offset = numbers("OFFSET") if "+ OFFSET" in statement else [0, 0, 0, 0]
            top = layers.group(2) == LAYER
            extra_x, extra_y = enclosure[2:] if top else enclosure[:2]
            shift_x, shift_y = offset[2:] if top else offset[:2]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2 + extra_x
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2 + extra_y
            centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
            boxes.append((centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        for x1, y1, x2, y2 in re.findall(rf"\+ RECT {LAYER}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            boxes.append((int(x1), int(y1), int(x2), int(y2)))
        vias[name.group(1)] = boxes
    return vias


def def_shapes(path):
    """Special wiring, vias and pins on the checked layer, with their nets."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = via_boxes(text)
    shapes = []
    unknown_vias = set()

    for statement in section(text, "SPECIALNETS").split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        index, wiring, layer, width, points = 2, False, None, 0, []
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                index += 3 if following == "SHIELD" else 2
                wiring, layer, width, points = True, tokens[index], int(tokens[index + 1]), []
                index += 2
            elif token == "NEW" and wiring:
                layer, width, points = tokens[index + 1], int(tokens[index + 2]), []
                index += 3
            elif token == "+" and following in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token == "+" and following == "RECT":
                rect = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                if tokens[index + 2] == LAYER:
                    shapes.append((net, tuple(rect)))
                index += 11
            elif token == "+":
                wiring = False
                index += 1
            elif token == "(" and wiring:
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                previous = points[-1] if points else (0, 0)
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
                if points and layer == LAYER:
                    (x1, y1), (x2, y2) = points[-1], point
                    half = width // 2
                    if y1 == y2:
                        shapes.append((net, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                    else:
                        shapes.append((net, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                points.append(point)
                index = end + 1
            elif wiring and points and token not in ("(", ")"):
                if token in vias:
                    x, y = points[-1]
                    shapes.extend((net, (x + a, y + b, x + c, y + d)) for a, b, c, d in vias[token])
                else:
                    unknown_vias.add(token)
                index += 1
            else:
                index += 1

    for statement in section(text, "PINS").split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        for port in re.split(r"\+ PORT", statement):
            shape = re.search(rf"\+ LAYER {LAYER}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if net and shape and placed:
                x, y = int(placed.group(1)), int(placed.group(2))
                corners = [ORIENTS[placed.group(3)](int(shape.group(i)), int(shape.group(j))) for i, j in ((1, 2), (3, 4))]
                xs, ys = [x + corner[0] for corner in corners], [y + corner[1] for corner in corners]
                shapes.append((net.group(1), (min(xs), min(ys), max(xs), max(ys))))
    return units, shapes, unknown_vias


def violations(region, dbu_per_um, space_um=SPACE_UM):
    """Spaces under the limit beside a wide line, over a long enough run."""
    region.merge()
    half = round(WIDE_UM * dbu_per_um / 2)
    space = round(space_um * dbu_per_um)
    run = round(RUN_UM * dbu_per_um) + 1
    wide = region.sized(-half).sized(half)
    metric = kdb.Region.Euclidian
    found = list(region.separation_check(wide, space, False, metric, None, run, None).each())
    found += list(wide.space_check(space, False, metric, None, run, None).each())
    unique = {}
    for pair in found:
        box = pair.bbox()
        unique[(box.left, box.bottom, box.right, box.top)] = pair
    return list(unique.values()), wide


def closest(region, dbu_per_um):
    """Closest pair beside a wide line over a long enough run, searched out to ten times the limit."""
    found, wide = violations(region, dbu_per_um, 10 * SPACE_UM)
    if not found:
        return None
    pair = min(found, key=lambda item: item.distance())
    centre = pair.bbox().center()
    return pair.distance() / dbu_per_um, centre.x / dbu_per_um, centre.y / dbu_per_um, len(found)


def report_closest(region, dbu_per_um, where):
    """Print the closest pair, or say that none lies within the search."""
    near = closest(region, dbu_per_um)
    if near is None:
        print(f"topmetal2: {where}no wide-line neighbour within {10 * SPACE_UM:g} um")
    else:
        distance, x, y, count = near
        print(f"topmetal2: {where}{count} wide-line pairs within {10 * SPACE_UM:g} um, closest {distance:.3f} um at ({x:.1f}, {y:.1f}) um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--gds", help="final GDS, checked as well, with the pad cells' own metal")
    args = parser.parse_args()

    print(f"topmetal2: reading the special nets and pins of {args.def_file}")
    units, shapes, unknown_vias = def_shapes(args.def_file)
    if not shapes:
        print(f"topmetal2: FAIL, the DEF has no {LAYER} special wiring")
        return 1
    if unknown_vias:
        print(f"topmetal2: note, {len(unknown_vias)} via kinds defined outside the DEF are left out: {' '.join(sorted(unknown_vias)[:5])}")
    region = kdb.Region()
    for net, box in shapes:
        region.insert(kdb.Box(*box))
    found, wide = violations(region, units)
    nets = {net for net, box in shapes}
    print(f"topmetal2: {len(shapes)} shapes on {len(nets)} nets, {wide.count()} parts wider than {WIDE_UM:g} um")
    for pair in found:
        box = pair.bbox()
        centre = box.center()
        near = sorted({net for net, shape in shapes if kdb.Box(*shape).enlarged(1, 1).touches(box)})
        print(f"topmetal2: FAIL, {pair.distance() / units:.3f} um at ({centre.x / units:.1f}, {centre.y / units:.1f}) um, nets {' '.join(near)}")
    print(f"topmetal2: {len(found)} spaces under {SPACE_UM:g} um")
    report_closest(region, units, "")
    failed = bool(found)

    if args.gds:
        print(f"topmetal2: reading {args.gds}")
        layout = kdb.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        layer = layout.find_layer(*GDS_LAYER)
        if layer is None:
            print(f"topmetal2: FAIL, the GDS has no layer {GDS_LAYER[0]}/{GDS_LAYER[1]}")
            return 1
        dbu_per_um = round(1 / layout.dbu)
        gds_region = kdb.Region(top.begin_shapes_rec(layer))
        found, wide = violations(gds_region, dbu_per_um)
        print(f"topmetal2: GDS cell {top.name}, {wide.count()} parts wider than {WIDE_UM:g} um, {len(found)} spaces under {SPACE_UM:g} um")
        for pair in found:
            centre = pair.bbox().center()
            print(f"topmetal2: FAIL, {pair.distance() / dbu_per_um:.3f} um in the GDS at ({centre.x / dbu_per_um:.1f}, {centre.y / dbu_per_um:.1f}) um")
        report_closest(gds_region, dbu_per_um, "GDS: ")
        failed = failed or bool(found)

    rule = f"{SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um over runs above {RUN_UM:g} um"
    if failed:
        print(f"topmetal2: FAIL, {LAYER} spacing under {rule}")
        return 1
    print(f"topmetal2: passed, {LAYER} spacing of at least {rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
