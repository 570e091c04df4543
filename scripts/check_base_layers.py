#!/usr/bin/env python3
"""Base layers and placement of a metal-only ECO."""

import argparse
import collections
import fractions
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Layers from Metal1 up, by their names in the kit's layer files. Every
# datatype that the files give these names is left out of the XOR, and every
# other layer/datatype found in either GDS is compared.
METAL_STACK = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
    "Via1", "Via2", "Via3", "Via4",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
    "Passiv", "dfpad",
}
EXAMPLES = 20


class CheckError(Exception):
    pass


def metal_stack_layers(lyp_path, map_path):
    """Layer/datatype pairs of the metal stack, and the kit's name of every pair."""
    names = {}
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer properties {lyp_path}: {error}")
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name

    # The stream map adds the datatypes that the router writes
    try:
        lines = open(map_path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the flow's stream map {map_path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit() or not fields[3].isdigit():
            continue
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        names.setdefault((int(fields[2]), int(fields[3])), f"{name}.{fields[1].lower()}")

    stack = {pair for pair, name in names.items() if name.split(".")[0] in METAL_STACK}
    found = {name.split(".")[0] for pair, name in names.items() if pair in stack}
    if found != METAL_STACK:
        raise CheckError(f"the kit's layer files do not name {', '.join(sorted(METAL_STACK - found))}")
    return stack, names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"there is no {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def flat_counts(layout, top):
    """Shapes under the top cell on each layer/datatype, as if flattened."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.cell_inst.size()

    counts = collections.Counter()
    texts = collections.Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer < 0:
            raise CheckError(f"layer {info.to_s()} has no layer/datatype number")
        pair = (info.layer, info.datatype)
        for index, number in placements.items():
            shapes = layout.cell(index).shapes(layer_index)
            if number and shapes.size():
                counts[pair] += number * shapes.size()
                texts[pair] += number * sum(1 for _ in shapes.each(kdb.Shapes.STexts))
    return counts, texts


class XorTally(kdb.TileOutputReceiver):
    """Area, pieces and a few places of one layer's XOR."""

    def __init__(self):
        self.area = 0
        self.pieces = 0
        self.places = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        for polygon in obj.each():
            self.area += polygon.area()
            self.pieces += 1
            if len(self.places) < 3:
                self.places.append(polygon.bbox().to_dtype(dbu).center())


def xor_layers(base, final, pairs, threads, tile_um):
    base_layout, base_top = base
    final_layout, final_top = final
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.dbu = base_layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.frame = (base_top.dbbox() + final_top.dbbox())
    tallies = {}
    script = []
    for number, pair in enumerate(pairs):
        for side, (layout, top) in (("a", base), ("b", final)):
            layer_index = layout.find_layer(*pair)
            if layer_index is None:
                processor.input(f"{side}{number}", kdb.Region())
            else:
                processor.input(f"{side}{number}", top.begin_shapes_rec(layer_index))
        tallies[pair] = XorTally()
        processor.output(f"x{number}", tallies[pair])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";\n".join(script))
    processor.execute("base layer XOR")
    return tallies


def layer_texts(layout, top, pair):
    layer_index = layout.find_layer(*pair)
    if layer_index is None:
        return collections.Counter()
    texts = kdb.Texts(top.begin_shapes_rec(layer_index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def read_components(path):
    """Name to (cell, status, x, y, orientation) from the COMPONENTS section, in microns."""
    if not os.path.isfile(path):
        raise CheckError(f"there is no {path}")
    units = None
    tokens = []
    declared = None
    inside = False
    try:
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if not inside:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                        inside = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                tokens.extend(words)
            else:
                raise CheckError(f"{path} has no complete COMPONENTS section")
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS line")

    components = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if len(statement) < 3 or statement[0] != "-":
            raise CheckError(f"{path}: cannot parse component '{' '.join(statement)[:120]}'")
        name, cell = statement[1], statement[2]
        place = ("UNPLACED", None, None, None)
        for position, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and statement[position - 1] == "+":
                try:
                    x, y = statement[position + 2], statement[position + 3]
                    place = (word, fractions.Fraction(int(x), units), fractions.Fraction(int(y), units),
                             statement[position + 5])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}: cannot parse the placement of {name}")
        if name in components:
            raise CheckError(f"{path}: component {name} is listed twice")
        components[name] = (cell,) + place
        statement = []
    if statement:
        raise CheckError(f"{path}: the last component has no closing semicolon")
    if len(components) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def describe(component):
    cell, status, x, y, orient = component
    if x is None:
        return f"{cell} {status}"
    return f"{cell} {status} ({float(x):.3f} {float(y):.3f}) {orient}"


def compare_components(base_path, final_path, lines):
    base = read_components(base_path)
    final = read_components(final_path)
    changes = collections.defaultdict(list)
    for name in sorted(set(base) | set(final)):
        if name not in final:
            changes["removed"].append(f"removed {name}: {describe(base[name])}")
        elif name not in base:
            changes["added"].append(f"added {name}: {describe(final[name])}")
        elif base[name] != final[name]:
            changes["changed"].append(f"changed {name}: {describe(base[name])} -> {describe(final[name])}")
    summary = ", ".join(f"{len(changes[kind])} {kind}" for kind in ("added", "removed", "changed"))
    lines.append(f"components: {len(base)} in the base DEF, {len(final)} in the final DEF, {summary}")

    # Show changed cells ahead of the filler churn that a new placement brings
    examples = changes["changed"] + changes["removed"] + changes["added"]
    lines.extend(f"  {example}" for example in examples[:EXAMPLES])
    if len(examples) > EXAMPLES:
        lines.append(f"  ... and {len(examples) - EXAMPLES} more")
    return len(base), summary, bool(examples)


def run(args, lines):
    def say(text):
        print(text, flush=True)
        lines.append(text)

    start = time.time()
    stack, names = metal_stack_layers(args.lyp, args.map)

    # Placement from the DEF files
    print("base layers: comparing the DEF components", flush=True)
    def_lines = []
    components, summary, changed = compare_components(args.base_def, args.final_def, def_lines)
    for line in def_lines:
        say(line)
    print(f"base layers: DEF files compared in {time.time() - start:.0f} s", flush=True)

    # Layer set from both GDS files
    print("base layers: reading the GDS files", flush=True)
    base = read_gds(args.base_gds, args.top)
    final = read_gds(args.final_gds, args.top)
    if base[0].dbu != final[0].dbu:
        raise CheckError(f"database units differ: {base[0].dbu} and {final[0].dbu} um")
    print(f"base layers: GDS files read in {time.time() - start:.0f} s", flush=True)
    base_counts, base_text_counts = flat_counts(*base)
    final_counts, final_text_counts = flat_counts(*final)
    print(f"base layers: shapes counted in {time.time() - start:.0f} s", flush=True)
    present = {pair for pair in set(base_counts) | set(final_counts) if base_counts[pair] or final_counts[pair]}
    pairs = sorted(present - stack)
    left_out = sorted(present & stack)
    say(f"metal stack left out: {', '.join(f'{layer}/{datatype}' for layer, datatype in left_out)}")

    # XOR of every other layer
    print(f"base layers: XOR of {len(pairs)} layers, {args.threads} threads, {args.tile:g} um tiles", flush=True)
    xor_start = time.time()
    tallies = xor_layers(base, final, pairs, args.threads, args.tile)
    print(f"base layers: XOR done in {time.time() - xor_start:.0f} s", flush=True)
    dbu = base[0].dbu
    differing = []
    say(f"{'layer':<8} {'name':<22} {'base shapes':>12} {'final shapes':>12} {'XOR um2':>12} {'texts':>6}  result")
    for pair in pairs:
        tally = tallies[pair]
        texts_differ = 0
        if base_text_counts[pair] or final_text_counts[pair]:
            base_texts = layer_texts(*base, pair)
            final_texts = layer_texts(*final, pair)
            texts_differ = sum(((base_texts - final_texts) + (final_texts - base_texts)).values())
        # Fail on a shape count change too, because a metal-only ECO streams the base layers unchanged
        same = tally.pieces == 0 and texts_differ == 0 and base_counts[pair] == final_counts[pair]
        if not same:
            differing.append(pair)
        name = names.get(pair, "(not in the kit files)")
        say(f"{pair[0]:>3}/{pair[1]:<4} {name:<22} {base_counts[pair]:>12} {final_counts[pair]:>12} "
            f"{tally.area * dbu * dbu:>12.3f} {texts_differ:>6}  {'same' if same else 'DIFFERS'}")
        for place in tally.places:
            say(f"           XOR near ({place.x:.3f}, {place.y:.3f}) um")

    seconds = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    say(f"run time {seconds:.0f} s, peak memory {memory:.0f} MB")
    if differing or changed:
        return (f"base layers: FAIL, {len(differing)} of {len(pairs)} layers differ"
                f"{' (' + ', '.join(f'{l}/{d}' for l, d in differing[:8]) + ')' if differing else ''}, "
                f"components {summary}")
    return f"base layers: PASS, {len(pairs)} layers and {components} components match"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--top", default="bwp_chip")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--lyp", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--map", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = [f"base GDS {args.base_gds}, DEF {args.base_def}",
             f"final GDS {args.final_gds}, DEF {args.final_def}"]
    try:
        verdict = run(args, lines)
    except (CheckError, RuntimeError, MemoryError) as error:
        verdict = f"base layers: FAIL, {error}"
    print(verdict)
    lines.append(verdict)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if verdict.startswith("base layers: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
