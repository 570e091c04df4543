#!/usr/bin/env python3
"""Placed layout against the floorplan and scan plan."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

# Core utilization at placement, (cells + macros) / core, in percent. The
# plan's 52% counts the clock tree and hold repair, which add 2 to 4 points
# after placement, so a placed design between 48% and 56% meets it. Outside
# that band the core no longer fits the netlist: below, area and run time
# are wasted; above, the tree and repair would leave too few free tracks.
UTILIZATION_BAND = (48.0, 56.0)

# Macros: plan name, instance name and orientation. R0 puts the pins on the
# bottom edge, MX on the top edge.
MACROS = {
    "H0": ("u_core.u_col.u_hist_ram0.u_mem", "R0"),
    "H1": ("u_core.u_col.u_hist_ram1.u_mem", "R0"),
    "H2": ("u_core.u_col.u_hist_ram2.u_mem", "MX"),
    "H3": ("u_core.u_col.u_hist_ram3.u_mem", "MX"),
    "CAL": ("u_core.u_cal.u_cal_ram.u_mem", "R0"),
    "LOG0": ("u_core.u_log.u_log_ram0.u_mem", "R0"),
    "LOG1": ("u_core.u_log.u_log_ram1.u_mem", "R0"),
    "CCL": ("u_core.u_ccl.u_ccl_ram.u_mem", "MX"),
    "C2": ("u_core.u_col.u_colrec_ram2.u_mem", "R0"),
    "C3": ("u_core.u_col.u_colrec_ram3.u_mem", "R0"),
    "C0": ("u_core.u_col.u_colrec_ram0.u_mem", "MX"),
    "C1": ("u_core.u_col.u_colrec_ram1.u_mem", "MX"),
}
CHANNELS = [("H0", "H2", 100.0), ("H1", "H3", 100.0), ("C2", "C0", 150.0), ("C3", "C1", 150.0)]
STRIP = 20.0

# Pads by side, and the supply pads of each side
PIX_LOW = [f"u_pad_pix_data_{bit}" for bit in range(15)]
PIX_HIGH = [f"u_pad_pix_data_{bit}" for bit in range(15, 24)]
SIGNAL_PADS = {
    "west": ["u_pad_pix_clk", "u_pad_pix_lval", "u_pad_pix_tag"] + PIX_LOW,
    "north": PIX_HIGH + ["u_pad_alarm"],
    "east": ["u_pad_out_clk", "u_pad_out_valid"] + [f"u_pad_out_data_{bit}" for bit in range(16)],
    "south": ["u_pad_clk", "u_pad_rst_n", "u_pad_test_mode", "u_pad_scan_en"]
    + [f"u_pad_scan_in_{chain}" for chain in range(4)]
    + [f"u_pad_scan_out_{chain}" for chain in range(4)],
}
SUPPLY_PADS = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "north": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
}

SCAN_CHAINS = 4
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FIRST_SYNC_STAGE = re.compile(r"[./]stage1(\[|\$|$)")

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def passed(message):
    print(f"  ok   {message}")


def config_values(config, names):
    script = f"source {{{config}}}\n" + "".join(f"puts \"{name}=[set {name}]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for master, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes.setdefault(master, (float(width), float(height)))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            components[unescape(name)] = (master, None, None, None)

    nets = {}
    routed_layers = defaultdict(set)
    for statement in section("NETS").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, body = unescape(match.group(1)), match.group(2)
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            routed_layers[name].add(layer)

    pin_layers = {}
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if match and "USE SIGNAL" in statement:
            pin_layers[unescape(match.group(1))] = set(re.findall(r"LAYER\s+(\S+)", statement))
    return die, components, nets, routed_layers, pin_layers


def box(components, sizes, name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_utilization(components, sizes, core):
    print("Utilization")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or x is None:
            continue
        left, bottom, right, top = box(components, sizes, name)
        inside = left >= core[0] - 1e-3 and bottom >= core[1] - 1e-3 and right <= core[2] + 1e-3 and top <= core[3] + 1e-3
        if inside and not re.match(r"sg13g2_(fill|decap)", master):
            cell_area += (right - left) * (top - bottom)
    utilization = 100.0 * cell_area / core_area
    low, high = UTILIZATION_BAND
    message = f"core utilization {utilization:.1f}% (band {low:.0f}% to {high:.0f}%), core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um"
    (passed if low <= utilization <= high else fail)(message)


def check_macros(components, sizes, core, halo):
    print("Macros")
    misses = len(failures)
    boxes = {}
    orients = {}
    for key, (name, orient) in MACROS.items():
        if name not in components or components[name][1] is None:
            fail(f"macro {key} ({name}) is not placed")
            continue
        placed = components[name][3]
        orients[key] = {"N": "R0", "FS": "MX"}.get(placed, placed)
        if orients[key] != orient:
            fail(f"macro {key} is {orients[key]}, the plan has {orient}")
        boxes[key] = box(components, sizes, name)
    all_macros = [name for name, value in components.items() if value[0].startswith("RM_IHPSG13")]
    if len(all_macros) != len(MACROS):
        fail(f"the layout has {len(all_macros)} macros, the plan {len(MACROS)}")
    if len(boxes) < len(MACROS):
        return boxes

    for key, (left, bottom, right, top) in boxes.items():
        edges = (left - core[0], bottom - core[1], core[2] - right, core[3] - top)
        if min(edges) < STRIP - 1e-3:
            fail(f"macro {key} stands {min(edges):.2f} um from the core edge, under the {STRIP:.0f} um strip")
    for first in boxes:
        for second in boxes:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"macros {first} and {second} overlap")
            overlap_x = a[0] < b[2] and b[0] < a[2]
            if overlap_x:
                lower, upper = (first, second) if a[1] < b[1] else (second, first)
                gap = boxes[upper][1] - boxes[lower][3]
                back_to_back = orients[upper] == "MX" and orients[lower] == "R0"
                if back_to_back and gap < STRIP - 1e-3:
                    fail(f"macros {lower} and {upper} stand back to back {gap:.2f} um apart, under the {STRIP:.0f} um strip")
    if len(failures) == misses:
        passed("orientations R0 or MX as planned, no overlap, strips of 20 um to the core edge and between back-to-back rows")

    for upper, lower, least in CHANNELS:
        gap = boxes[upper][1] - boxes[lower][3]
        facing = orients[upper] == "R0" and orients[lower] == "MX"
        if gap < least or not facing:
            fail(f"channel between {upper} and {lower} is {gap:.2f} um{'' if facing else ', pins not facing it'}; the plan needs {least:.0f} um")
        else:
            passed(f"channel between {upper} and {lower} is {gap:.2f} um, pins facing it")

    order = [
        ("H0 west of H1", boxes["H0"][2] <= boxes["H1"][0]),
        ("H2 west of H3", boxes["H2"][2] <= boxes["H3"][0]),
        ("CAL, LOG0 and LOG1 in one row under the history block",
         boxes["CAL"][2] <= boxes["LOG0"][0] and boxes["LOG0"][2] <= boxes["LOG1"][0]
         and abs(boxes["CAL"][3] - boxes["LOG0"][3]) < 1 and abs(boxes["LOG0"][3] - boxes["LOG1"][3]) < 1
         and boxes["CAL"][3] <= boxes["H2"][1]),
        ("CCL between the CAL row and the column-record block", boxes["C2"][3] <= boxes["CCL"][1] and boxes["CCL"][3] <= boxes["CAL"][1]),
        ("C2 west of C3 and C0 west of C1", boxes["C2"][2] <= boxes["C3"][0] and boxes["C0"][2] <= boxes["C1"][0]),
    ]
    for text, ok in order:
        (passed if ok else fail)(text)

    channel_bottom, channel_top = boxes["C1"][3], boxes["C3"][1]
    channel_east = max(boxes["C1"][2], boxes["C3"][2])
    blocked = [key for key, b in boxes.items() if b[0] >= channel_east and b[1] < channel_top and b[3] > channel_bottom]
    (fail if blocked else passed)(f"column-record channel opens east on the logic{', blocked by ' + ', '.join(blocked) if blocked else ''}")

    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if x is None or master not in sizes or master.startswith("RM_IHPSG13") or not master.startswith("sg13g2_") or "IOPad" in master:
            continue
        cell = box(components, sizes, name)
        for b in boxes.values():
            if cell[0] < b[2] + halo - 1e-3 and b[0] - halo + 1e-3 < cell[2] and cell[1] < b[3] + halo - 1e-3 and b[1] - halo + 1e-3 < cell[3]:
                intruders += 1
                break
    (fail if intruders else passed)(f"{intruders} cells inside the {halo:.1f} um macro halos")
    return boxes


def check_pads(components, die):
    print("Pads")
    sides = {}
    for name, (master, x, y, orient) in components.items():
        if "IOPad" not in master or x is None:
            continue
        width = 80.0
        centre_x, centre_y = (x + width / 2, y + 90.0) if orient in ("N", "S", "FN", "FS") else (x + 90.0, y + width / 2)
        distances = {"west": centre_x, "east": die[2] - centre_x, "south": centre_y, "north": die[3] - centre_y}
        side = min(distances, key=distances.get)
        sides[name] = (side, centre_x if side in ("north", "south") else centre_y, master)
    if len(sides) != 78:
        fail(f"{len(sides)} pads placed, the plan has 78")
    if abs((die[2] - die[0]) - (die[3] - die[1])) > 1e-3:
        fail(f"die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, not square")

    for side, names in SIGNAL_PADS.items():
        wrong = [name for name in names if sides.get(name, (None,))[0] != side]
        (fail if wrong else passed)(f"{side}: {len(names)} signal pads{', misplaced: ' + ' '.join(wrong) if wrong else ''}")
        counts = defaultdict(int)
        for name, (pad_side, position, master) in sides.items():
            if pad_side == side and master in SUPPLY_PADS[side]:
                counts[master] += 1
        if dict(counts) != SUPPLY_PADS[side]:
            fail(f"{side}: supply pads {dict(counts)}, the plan has {SUPPLY_PADS[side]}")

    def rank(side, name):
        ordered = sorted((position, pad) for pad, (pad_side, position, master) in sides.items()
                         if pad_side == side and pad in SIGNAL_PADS[side])
        return [pad for position, pad in ordered].index(name), len(ordered)

    for side, name in (("west", "u_pad_pix_clk"), ("east", "u_pad_out_clk")):
        if sides.get(name, (None,))[0] == side:
            index, count = rank(side, name)
            ok = abs(index - (count - 1) / 2) <= 1
            (passed if ok else fail)(f"{name} is pad {index + 1} of {count} on the {side}, the middle of its group")
    north = sorted((position, pad) for pad, (side, position, master) in sides.items() if side == "north" and pad in SIGNAL_PADS["north"])
    west_end = {pad for position, pad in north[:len(PIX_HIGH)]}
    (passed if west_end == set(PIX_HIGH) else fail)("pix_data[23:15] at the west end of the north side")
    if sides.get("u_pad_clk", (None,))[0] == "south":
        (passed if sides["u_pad_clk"][1] > (die[0] + die[2]) / 2 else fail)("clk in the east part of the south side")


def check_scan(components, nets):
    print("Scan chains")
    misses = len(failures)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def master(inst):
        return components.get(inst, ("",))[0]

    def successors(net):
        """Scan inputs that a net reaches, through repair buffers and inverter pairs."""
        found, queue, visited = [], [(net, 0)], set()
        while queue:
            current, inverted = queue.pop()
            if current is None or (current, inverted) in visited:
                continue
            visited.add((current, inverted))
            for inst, pin in nets.get(current, []):
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master(inst)):
                    queue.append((net_of.get((inst, "X")), inverted))
                elif pin == "A" and master(inst).startswith("sg13g2_inv"):
                    queue.append((net_of.get((inst, "Y")), 1 - inverted))
                elif inverted:
                    continue
                elif pin == "SCD" or (pin == "D" and master(inst).startswith("sg13g2_dll")) \
                        or (pin == "B" and "u_scan_out_gate" in inst):
                    found.append((inst, pin))
        return found

    scan_flops = {name for name, value in components.items() if re.match(r"sg13g2_sdf", value[0])}
    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = net_of.get((f"u_pad_scan_in_{chain}", "p2c"))
        length, last, ended = 0, None, False
        for _ in range(len(scan_flops) + 100):
            found = successors(net)
            if len(found) != 1:
                fail(f"chain {chain} forks or stops after {length} flops, at net {net}")
                break
            inst, pin = found[0]
            if pin == "B":
                ended = re.search(rf"u_scan_out_gate\[?{chain}\]?$", inst) is not None
                if not ended:
                    fail(f"chain {chain} ends on {inst}")
                break
            if pin == "SCD":
                if inst in seen:
                    fail(f"chain {chain} meets {inst} a second time")
                    break
                seen.add(inst)
                length += 1
                last = inst
            net = net_of.get((inst, "Q"))
        lengths.append(length)
        if last and ended and FIRST_SYNC_STAGE.search(last):
            fail(f"chain {chain} ends on a synchronizer's first stage {last}")
    if len(seen) != len(scan_flops):
        fail(f"{len(scan_flops) - len(seen)} of {len(scan_flops)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chains are not balanced: {lengths}")
    if len(failures) == misses:
        passed(f"{SCAN_CHAINS} chains of {', '.join(map(str, lengths))} flops from scan_in to the scan output gates")


def check_layers(settings, routed_layers, pin_layers):
    print("Routing layers")
    low, high = settings["signal_min_layer"], settings["signal_max_layer"]
    clock_low = settings["clock_min_layer"]
    for layer in (low, high, clock_low):
        if layer not in SIGNAL_LAYERS:
            fail(f"the flow routes signals on {layer}, outside Metal1 to Metal5")
    above = sorted({net for net, layers in routed_layers.items() if layers - set(SIGNAL_LAYERS)})
    (fail if above else passed)(f"signal wiring above Metal5: {len(above)} nets{' (' + ' '.join(above[:5]) + ')' if above else ''}")
    high_pins = sorted(pin for pin, layers in pin_layers.items() if layers - set(SIGNAL_LAYERS))
    (fail if high_pins else passed)(f"signal ports above Metal5: {len(high_pins)}{' (' + ' '.join(high_pins[:5]) + ')' if high_pins else ''}")
    passed(f"flow settings route signals on {low} to {high}, clocks from {clock_low}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's settings")
    args = parser.parse_args()

    print(f"Checking {args.def_file} against the plan")
    settings = config_values(args.config, ["tech_lef", "cell_lef", "io_lef", "sram_lefs", "macro_halo",
                                           "signal_min_layer", "signal_max_layer", "clock_min_layer"])
    sizes = lef_sizes([settings["cell_lef"], settings["io_lef"]] + settings["sram_lefs"].split())
    die, components, nets, routed_layers, pin_layers = read_def(args.def_file)

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", open(args.def_file).read(), re.M)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1))
    if not rows:
        fail("the DEF has no rows")
        return 1
    row_height = sizes["sg13g2_inv_1"][1]
    core = [min(int(r[0]) for r in rows) / units, min(int(r[1]) for r in rows) / units,
            max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / units,
            max(int(r[1]) for r in rows) / units + row_height]

    check_utilization(components, sizes, core)
    check_macros(components, sizes, core, float(settings["macro_halo"]))
    check_pads(components, die)
    check_scan(components, nets)
    check_layers(settings, routed_layers, pin_layers)

    if failures:
        print(f"Plan check failed: {len(failures)} misses")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("Plan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
