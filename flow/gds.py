# GDS merge, seal ring and fill

import argparse
import math
import multiprocessing
import os
import sys
import time

import klayout.db as db
import klayout.lay as lay
import klayout.rdb as rdb

UM = 1000

# Fill jobs
# A job fills one layer, or Activ and GatPoly together, in passes. A pass
# repeats a pattern of boxes (um, on layer and datatype) on a raster of its
# pitch from each of its origins in turn, wherever the whole pattern fits
# the free area that the earlier rasters leave, at least `space` from their
# shapes. Drawn shapes and bond pads keep `keep` from the fill, and memories
# do too where `macros` is false, on the layers that they draw themselves.
# Device fill keeps off every cell, metal fill only off their metal.
ROW_HEIGHT = 3.78


def squares(layer, width, height, space, origins=((0.0, 0.0),)):
    return {"boxes": {(layer, 22): [(0.0, 0.0, width, height)]},
            "pitch": (width + space, height + space), "origins": list(origins)}


# Bars of the minimum fill width run along a layer's routes. The kit's
# 800 um windows need a quarter of each layer even where routing is dense,
# and there only bars fit between the wires. A bar goes midway into a gap
# of four free tracks, and one raster a track for as many tracks as the bar
# pitch spans lets every such gap take one.
def bars(layer, direction, track):
    wire = 0.2
    keep = 0.42
    width = 1.0
    length = 2.4
    offset = wire / 2 + keep + (5 * track - wire - 2 * keep - width) / 2
    count = math.ceil((width + keep) / track)
    origins = [offset + index * track for index in range(count)]
    if direction == "vertical":
        return {"boxes": {(layer, 22): [(0.0, 0.0, width, length)]}, "pitch": (count * track, length + 0.6),
                "origins": [(origin, 0.0) for origin in origins]}
    return {"boxes": {(layer, 22): [(0.0, 0.0, length, width)]}, "pitch": (length + 0.6, count * track),
            "origins": [(0.0, origin) for origin in origins]}


# The device pattern crosses a poly bar over an active square, 0.8 um past it
# at both ends, as the kit's own fill does. Poly-heavy bars keep GatPoly
# well above its 15% floor, since the pads bring none.
DEVICE_PASS = {
    "boxes": {(1, 22): [(0.8, 0.0, 4.2, 3.4)], (5, 22): [(0.0, 0.4, 5.0, 3.0)]},
    "pitch": (6.0, 4.6),
    "origins": [(0.0, 0.0)],
}

# Metal1 gets bars between the rails of every row, where filler cells leave
# the row empty; the core's rows start on a multiple of the row height from
# the die corner, so the bars sit on that raster.
ROW_BARS = {
    "boxes": {(8, 22): [(0.0, 0.0, 4.5, 2.0)]},
    "pitch": (6.0, ROW_HEIGHT),
    "origins": [(0.0, (ROW_HEIGHT - 2.0) / 2)],
}

FILL_JOBS = {
    "device": {"drawn": {"Activ": [(1, 0)], "GatPoly": [(5, 0)]}, "keep": 1.1, "space": 0.0,
               "passes": [DEVICE_PASS]},
    "Metal1": {"layer": 8, "keep": 0.6, "space": 1.5, "macros": False,
               "passes": [squares(8, 3.5, 3.5, 1.5), ROW_BARS, squares(8, 1.0, 1.0, 1.5)]},
    "Metal2": {"layer": 10, "keep": 0.42, "space": 0.42, "macros": False,
               "passes": [squares(10, 3.5, 3.5, 1.5), bars(10, "vertical", 0.48), squares(10, 1.0, 1.0, 0.6)]},
    "Metal3": {"layer": 30, "keep": 0.42, "space": 0.42, "macros": False,
               "passes": [squares(30, 3.5, 3.5, 1.5), bars(30, "horizontal", 0.42), squares(30, 1.0, 1.0, 0.6)]},
    "Metal4": {"layer": 50, "keep": 0.42, "space": 0.42, "macros": False,
               "passes": [squares(50, 3.5, 3.5, 1.5), bars(50, "vertical", 0.48), squares(50, 1.0, 1.0, 0.6)]},
    "Metal5": {"layer": 67, "keep": 0.42, "space": 0.42, "macros": True,
               "passes": [squares(67, 3.0, 3.0, 2.0), bars(67, "horizontal", 0.42), squares(67, 1.0, 1.0, 0.6)]},
    "TopMetal1": {"layer": 126, "keep": 3.0, "space": 3.0, "macros": True,
                  "passes": [squares(126, 5.0, 10.0, 3.0)]},
    "TopMetal2": {"layer": 134, "keep": 3.0, "space": 3.0, "macros": True,
                  "passes": [squares(134, 5.0, 10.0, 3.0)]},
}

# Global density limits of the kit's rules, for the summary
DENSITY_LIMITS = {
    "Activ": (0.35, 0.55),
    "GatPoly": (0.15, None),
    "Metal1": (0.35, 0.60),
    "Metal2": (0.35, 0.60),
    "Metal3": (0.35, 0.60),
    "Metal4": (0.35, 0.60),
    "Metal5": (0.35, 0.60),
    "TopMetal1": (0.25, 0.70),
    "TopMetal2": (0.25, 0.70),
}

# Fill keeps the kit's Seal.b distance inside the seal ring
SEAL_MARGIN = 4.9

# Tiles are filled apart, each in a window wide enough that neighbours agree
# on every shape near their common edge; a tile keeps the shapes whose
# raster point lies inside it.
TILE_SIZE = 300.0
TILE_MARGIN = 30.0

PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")
BONDPAD_PREFIXES = ("bondpad",)
MACRO_PREFIXES = ("RM_IHPSG13",)
NOFILL_LAYERS = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23),
                 (126, 23), (134, 23), (26, 0), (160, 0)]

# Layout that the fill workers inherit
LAYOUT = None
TOP = None
REGIONS = {}
PATTERN_CELLS = {}


def log(message):
    print(f"gds: {message}", flush=True)


def box(x1, y1, x2, y2):
    return db.Box(round(x1 * UM), round(y1 * UM), round(x2 * UM), round(y2 * UM))


def read_def(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_layout_files = args.cells
    config.map_file = args.map
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def library_cells(paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def component_count(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "COMPONENTS":
                return int(words[1])
    return 0


# Check that every component has its kit layout and every via its cuts
# The reader leaves out, with a warning only, what its LEF files do not
# define, so the count of components and the vias' shapes are checked here.
def check_masters(layout, top, libraries, components):
    masters = set()
    placed = 0
    for instance in top.each_inst():
        name = instance.cell.name
        masters.add(name)
        if not name.startswith("VIA_"):
            placed += instance.size()
    vias = {name for name in masters if name.startswith("VIA_")}
    empty = sorted(name for name in vias if layout.cell(name).bbox().empty())
    if empty:
        raise SystemExit(f"gds: vias without shapes: {' '.join(empty)}")
    missing = sorted(masters - vias - libraries)
    if missing:
        raise SystemExit(f"gds: masters without a layout: {' '.join(missing)}")
    if placed != components:
        raise SystemExit(f"gds: {placed} instances in the GDS for {components} components in the DEF")
    return masters - vias, vias


def add_sealring(layout, top, path, die):
    seal_layout = db.Layout()
    seal_layout.read(path)
    ring = seal_layout.cell("sealring")
    if ring is None:
        raise SystemExit(f"gds: no sealring cell in {path}")
    if ring.bbox() != die:
        raise SystemExit(f"gds: seal ring {ring.bbox()} does not match the die {die}")
    target = layout.create_cell("sealring")
    target.copy_tree(ring)
    top.insert(db.CellInstArray(target.cell_index(), db.Trans()))
    edge_seal = db.Region(ring.begin_shapes_rec(seal_layout.layer(39, 0)))
    edge_seal.merge()
    return edge_seal.holes().sized(-round(SEAL_MARGIN * UM))


def instance_regions(top):
    regions = {"cells": db.Region(), "macros": db.Region(), "pads": db.Region(), "bondpads": db.Region()}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name == "sealring":
            continue
        if name.startswith(BONDPAD_PREFIXES):
            regions["bondpads"].insert(instance.bbox())
        elif name.startswith(PAD_PREFIXES):
            regions["pads"].insert(instance.bbox())
        elif name.startswith(MACRO_PREFIXES):
            regions["macros"].insert(instance.bbox())
        else:
            regions["cells"].insert(instance.bbox())
    for region in regions.values():
        region.merge()
    return regions


def window_region(layers, window):
    region = db.Region()
    for layer, datatype in layers:
        index = LAYOUT.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(TOP.begin_shapes_rec_overlapping(index, window))
    return region


def pattern_cell(boxes):
    key = tuple(sorted((layer, tuple(shapes)) for layer, shapes in boxes.items()))
    if key not in PATTERN_CELLS:
        cell = LAYOUT.create_cell(f"pattern_{len(PATTERN_CELLS)}")
        for (layer, datatype), shapes in boxes.items():
            for shape in shapes:
                cell.shapes(LAYOUT.layer(layer, datatype)).insert(box(*shape))
        PATTERN_CELLS[key] = cell
    return PATTERN_CELLS[key]


# Fill a region from one raster origin and return its points and shapes
def fill_raster(region, fill, origin):
    pattern = pattern_cell(fill["boxes"])
    scratch = LAYOUT.create_cell("scratch")
    origin = db.Point(round(origin[0] * UM), round(origin[1] * UM))
    step_x = db.Vector(round(fill["pitch"][0] * UM), 0)
    step_y = db.Vector(0, round(fill["pitch"][1] * UM))
    scratch.fill_region(region, pattern.cell_index(), pattern.bbox(), step_x, step_y,
                        origin, None, db.Vector(0, 0), None, db.Box())
    points = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        for i in range(max(array.na, 1)):
            for j in range(max(array.nb, 1)):
                offset = array.trans.disp + array.a * i + array.b * j
                points.append((offset.x, offset.y))
    shapes = db.Region()
    for layer, datatype in fill["boxes"]:
        shapes += db.Region(scratch.begin_shapes_rec(LAYOUT.layer(layer, datatype)))
    shapes = shapes.merged()
    LAYOUT.delete_cell(scratch.cell_index())
    return points, shapes


def fill_tile(task):
    name, tile = task
    job = FILL_JOBS[name]
    keep = round(job["keep"] * UM)
    window = tile.enlarged(round(TILE_MARGIN * UM), round(TILE_MARGIN * UM))
    reach = window.enlarged(keep, keep)

    # Measure the drawn shapes inside the tile
    if name == "device":
        drawn = {label: window_region(layers, tile) & db.Region(tile) for label, layers in job["drawn"].items()}
    else:
        metal = window_region([(job["layer"], 0), (job["layer"], 2), (job["layer"], 22)], reach)
        drawn = {name: metal & db.Region(tile)}
    areas = {label: region.area() for label, region in drawn.items()}

    # Find the free area of the window
    free = REGIONS["inner"] & db.Region(window)
    if free.is_empty():
        return name, [[] for _ in job["passes"]], areas
    if name == "device":
        blocked = REGIONS["instances"] & db.Region(reach)
    else:
        blocked = metal + (REGIONS["bondpads"] & db.Region(reach))
        if not job["macros"]:
            blocked += REGIONS["macros"] & db.Region(reach)
    free -= blocked.sized(keep) + (REGIONS["nofill"] & db.Region(window))

    # Fill pass by pass and keep the tile's own raster points
    owned = []
    space = round(job["space"] * UM)
    for fill in job["passes"]:
        kept = []
        for origin in fill["origins"]:
            points, shapes = fill_raster(free, fill, origin)
            free -= shapes.sized(space)
            kept.extend(point for point in points if tile.left <= point[0] < tile.right
                        and tile.bottom <= point[1] < tile.top)
        owned.append(kept)
    return name, owned, areas


# Put each pass's raster points into the top cell, a row at a time
def insert_fill(layout, top, fills):
    for name, fill, points in fills:
        cell = layout.create_cell(f"{top.name}_fill_{name}")
        for (layer, datatype), shapes in fill["boxes"].items():
            for shape in shapes:
                cell.shapes(layout.layer(layer, datatype)).insert(box(*shape))
        pitch = round(fill["pitch"][0] * UM)
        points.sort(key=lambda point: (point[1], point[0]))
        run = []
        for point in points + [None]:
            if run and (point is None or point[1] != run[0][1] or point[0] != run[-1][0] + pitch):
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(*run[0])),
                                            db.Vector(pitch, 0), db.Vector(0, 0), len(run), 1))
                run = []
            if point is not None:
                run.append(point)


def density_report(areas, die_area):
    lines = []
    for name, (low, high) in DENSITY_LIMITS.items():
        if name not in areas:
            continue
        density = areas[name] / die_area
        verdict = "ok"
        if density < low or (high is not None and density > high):
            verdict = "OUT OF RANGE"
        limits = f"{low * 100:.0f}%" + (f" to {high * 100:.0f}%" if high else " or more")
        lines.append(f"{name:<10} {density * 100:6.2f}%   limit {limits:<12} {verdict}")
    return "Global density after fill, drawn and fill area over the die\n" + "\n".join(lines) + "\n"


def stream(args):
    global LAYOUT, TOP, REGIONS
    start = time.time()

    # Read the DEF with the kit's cell layouts
    for path in [args.def_file, args.lyt, args.map, args.sealring] + args.lef + args.cells:
        if not os.path.isfile(path):
            raise SystemExit(f"gds: no file {path}")
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds: no cell {args.top} in {args.def_file}")
    masters, vias = check_masters(layout, top, library_cells(args.cells), component_count(args.def_file))
    log(f"read {args.def_file}: {len(masters)} masters, {len(vias)} vias, "
        f"{top.child_instances()} instances in {time.time() - start:.0f} s")

    # Add the seal ring over the whole die
    die = top.bbox()
    inner = add_sealring(layout, top, args.sealring, die)
    log(f"seal ring {die.width() / UM:.2f} um square")

    # Fill tile by tile in worker processes
    LAYOUT, TOP = layout, top
    REGIONS = instance_regions(top)
    REGIONS["instances"] = REGIONS["cells"] + REGIONS["macros"] + REGIONS["pads"] + REGIONS["bondpads"]
    REGIONS["inner"] = inner
    REGIONS["nofill"] = window_region(NOFILL_LAYERS, die)
    size = round(TILE_SIZE * UM)
    tiles = [db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
             for x in range(die.left, die.right, size) for y in range(die.bottom, die.top, size)]
    jobs = [] if args.no_fill else list(FILL_JOBS)
    tasks = [(name, tile) for name in jobs for tile in tiles]
    points = {name: [[] for _ in FILL_JOBS[name]["passes"]] for name in jobs}
    areas = {}
    remaining = {name: len(tiles) for name in jobs}
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        for name, owned, tile_areas in pool.imap_unordered(fill_tile, tasks, chunksize=2):
            for index, tile_points in enumerate(owned):
                points[name][index].extend(tile_points)
            for label, area in tile_areas.items():
                areas[label] = areas.get(label, 0) + area
            remaining[name] -= 1
            if remaining[name] == 0:
                count = sum(len(tile_points) for tile_points in points[name])
                log(f"fill {name}: {count} shapes at {time.time() - start:.0f} s")

    # Collect the fill and its area
    fills = []
    for name in jobs:
        for index, fill in enumerate(FILL_JOBS[name]["passes"]):
            fills.append((f"{name}_{index}", fill, points[name][index]))
            for (layer, _), shapes in fill["boxes"].items():
                label = {1: "Activ", 5: "GatPoly"}.get(layer, name)
                area = sum((shape[2] - shape[0]) * (shape[3] - shape[1]) for shape in shapes) * UM * UM
                areas[label] = areas.get(label, 0) + area * len(points[name][index])
    insert_fill(layout, top, fills)

    # Write the GDS
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.output, options)
    log(f"wrote {args.output} in {time.time() - start:.0f} s")

    # Report global density after fill
    if jobs:
        text = density_report(areas, die.area())
        print(text, end="")
        if args.report:
            with open(args.report, "w") as report:
                report.write(text)


# Count the markers of a DRC report by rule
def markers(args):
    database = rdb.ReportDatabase("")
    database.load(args.lyrdb)
    counts = {}
    for category in database.each_category():
        collect_counts(category, counts)
    total = sum(counts.values())
    lines = [f"{name:<32} {count}" for name, count in sorted(counts.items()) if count]
    text = "\n".join(lines + [f"{'total':<32} {total}"]) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as report:
            report.write(text)


def collect_counts(category, counts):
    subs = list(category.each_sub_category())
    if not subs:
        counts[category.path()] = category.num_items()
    for sub in subs:
        collect_counts(sub, counts)


# Write the metal fill of a GDS as boxes, for extraction with the fill
# Each line holds a layer's name and a box's corners in database units.
# The fill is what the stream adds on datatype 22 of each metal layer.
FILL_METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
               "TopMetal1": 126, "TopMetal2": 134}


def fill_shapes(args):
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds: {len(tops)} top cells in {args.gds}")
    top = tops[0]
    if layout.dbu != 1 / UM:
        raise SystemExit(f"gds: database unit {layout.dbu} um, not {1 / UM}")
    counts = {}
    with open(args.output, "w") as out:
        for name, layer in FILL_METALS.items():
            index = layout.find_layer(layer, 22)
            count = 0
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    shape = shapes.shape()
                    if not shape.is_box():
                        raise SystemExit(f"gds: fill shape on {name} is not a box: {shape}")
                    found = shape.box.transformed(shapes.trans())
                    out.write(f"{name} {found.left} {found.bottom} {found.right} {found.top}\n")
                    count += 1
                    shapes.next()
            counts[name] = count
            log(f"fill {name}: {count} boxes")
    if not any(counts.values()):
        raise SystemExit(f"gds: no metal fill in {args.gds}")


# Draw the GDS into a PNG
def picture(args):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    if args.lyp:
        view.load_layer_props(args.lyp)
    view.max_hier()
    hidden = {(189, 4), (63, 0)} | {(layer, 22) for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134)}
    for layer in view.each_layer():
        if (layer.source_layer, layer.source_datatype) in hidden:
            layer.visible = False
    view.zoom_fit()
    view.save_image(args.output, args.size, args.size)
    log(f"wrote {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stream")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--lyt", required=True)
    command.add_argument("--map", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--cells", action="append", required=True)
    command.add_argument("--sealring", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--report")
    command.add_argument("--threads", type=int, default=8)
    command.add_argument("--no-fill", action="store_true")

    command = commands.add_parser("markers")
    command.add_argument("lyrdb")
    command.add_argument("--output")

    command = commands.add_parser("fill-shapes")
    command.add_argument("gds")
    command.add_argument("--output", required=True)

    command = commands.add_parser("picture")
    command.add_argument("gds")
    command.add_argument("--lyp")
    command.add_argument("--size", type=int, default=600)
    command.add_argument("--output", required=True)

    args = parser.parse_args()
    {"stream": stream, "markers": markers, "fill-shapes": fill_shapes, "picture": picture}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
