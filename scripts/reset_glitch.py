#!/usr/bin/env python3
"""Crosstalk glitches on reset nets, simulated at transistor level."""

import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys

KIT = "ihp-sg13g2"
CORNERS = {
    "slow": {"liberty": "sg13g2_stdcell_slow_1p08V_125C.lib", "models": "mos_ss"},
    "fast": {"liberty": "sg13g2_stdcell_fast_1p32V_m40C.lib", "models": "mos_ff"},
}
INPUT_LIMIT = 0.30
OUTPUT_LIMIT = 0.10
WIDTH_LEVEL = 0.10
CELL_PATTERN = re.compile(r"sg13g2_(buf|inv)_\d+$")
OUTPUT_PINS = {"buf": "X", "inv": "Y"}


class GlitchError(Exception):
    pass


def say(text):
    print(f"reset glitch: {text}", flush=True)


def plain(name):
    """A name with its escapes dropped, as DEF and SPEF spell it apart."""
    return name.replace("\\", "")


def need(path, what):
    if not os.path.isfile(path):
        raise GlitchError(f"no {what} {path}")
    return path


def read_def(path):
    """Instances with their masters, and every net's connections."""
    masters = {}
    nets = {}
    spelling = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) >= 2 and words[-1] == ";":
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = plain(words[1])
                    spelling[current] = words[1]
                    nets[current] = []
                    words = words[2:]
                elif current is None:
                    continue
                taken = []
                for word in words:
                    if word in ("+", ";"):
                        break
                    taken.append(word)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(taken)):
                    nets[current].append((plain(instance), pin))
                if len(taken) < len(words):
                    current = None
    if not masters or not nets:
        raise GlitchError(f"{path} holds no components or no nets")
    return masters, nets, spelling


def unit(text, units):
    value, name = text.split()
    return float(value) * units[name.upper()]


def read_spef(path, wanted, totals):
    """RC networks of the wanted nets, and the total capacitance of others."""
    capacitance_unit = None
    resistance_unit = None
    names = {}
    networks = {}
    sums = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                capacitance_unit = unit(line[7:].strip(), {"PF": 1e-12, "FF": 1e-15})
                continue
            if line.startswith("*R_UNIT"):
                resistance_unit = unit(line[7:].strip(), {"OHM": 1.0, "KOHM": 1e3})
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1].lstrip("*"))
                current = None
                section = None
                if name in wanted:
                    current = {"name": name, "index": words[1], "total": float(words[2]),
                               "conn": [], "ground": [], "coupling": [], "res": []}
                    networks[name] = current
                elif name in totals:
                    sums[name] = float(words[2])
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    name = plain(words[1])
                    names[words[0]] = name
                    continue
                if line.startswith("*") and not line.startswith("*NAME_MAP"):
                    section = None
                elif not words:
                    continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            else:
                words = line.split()
                if not words:
                    continue
                if section == "conn" and words[0] in ("*I", "*P"):
                    current["conn"].append((words[1], words[2]))
                elif section == "cap" and len(words) == 3:
                    current["ground"].append((words[1], float(words[2])))
                elif section == "cap" and len(words) == 4:
                    current["coupling"].append((words[1], words[2], float(words[3])))
                elif section == "res" and len(words) == 4:
                    current["res"].append((words[1], words[2], float(words[3])))
                else:
                    raise GlitchError(f"{path}: unread line in the net {current['name']}: {line.strip()}")
    if capacitance_unit is None or resistance_unit is None:
        raise GlitchError(f"{path} gives no capacitance or resistance unit")
    for name in wanted:
        if name not in networks:
            raise GlitchError(f"{path} holds no net {name}")
    return {"names": names, "networks": networks, "totals": sums,
            "cap_unit": capacitance_unit, "res_unit": resistance_unit}


def read_liberty(path):
    """Supply, temperature and slew thresholds of a corner's cell timing."""
    fields = {}
    with open(path) as stream:
        for number, line in enumerate(stream):
            match = re.match(r"\s*(nom_voltage|nom_temperature|slew_(lower|upper)_threshold_pct_(rise|fall))\s*:\s*([-0-9.]+)", line)
            if match:
                fields.setdefault(match.group(1), float(match.group(4)))
            if number > 400:
                break
    for field in ("nom_voltage", "nom_temperature", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall",
                  "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise"):
        if field not in fields:
            raise GlitchError(f"{path} gives no {field}")
    return fields


def read_subcircuits(path):
    ports = {}
    with open(path) as stream:
        for line in stream:
            if line.lower().startswith(".subckt"):
                words = line.split()
                ports[words[1]] = words[2:]
    if not ports:
        raise GlitchError(f"{path} holds no subcircuits")
    return ports


def node_net(node, spef, net_of_pin):
    """The net that an extracted node belongs to."""
    prefix, _, pin = node.partition(":")
    name = spef["names"].get(prefix, prefix.lstrip("*"))
    return net_of_pin.get((name, pin), name)


def cell_kind(master, role, instance):
    match = CELL_PATTERN.match(master)
    if not match:
        raise GlitchError(f"no input stage model for the {role} {instance} ({master}); only buffers and inverters are modelled")
    return match.group(1)


def victim_model(net, masters, def_nets, spef, net_of_pin):
    """Driver, loads, RC network and coupling of one reset net."""
    if net not in def_nets:
        raise GlitchError(f"the layout has no net {net}")
    network = spef["networks"][net]
    pin_nodes = {}
    for node, direction in network["conn"]:
        prefix, _, pin = node.partition(":")
        pin_nodes[(spef["names"].get(prefix, prefix.lstrip("*")), pin)] = (node, direction)

    driver = None
    loads = []
    for instance, pin in def_nets[net]:
        if instance == "PIN":
            raise GlitchError(f"{net} reaches the port {pin}, which this model does not drive")
        if (instance, pin) not in pin_nodes:
            raise GlitchError(f"the extraction of {net} has no node for {instance}/{pin}")
        node, direction = pin_nodes[(instance, pin)]
        master = masters.get(instance)
        if master is None:
            raise GlitchError(f"the layout has no instance {instance}")
        kind = cell_kind(master, "driver" if direction == "O" else "load", instance)
        entry = {"instance": instance, "pin": pin, "node": node, "master": master, "kind": kind}
        if direction == "O":
            if driver is not None:
                raise GlitchError(f"{net} has two drivers, {driver['instance']} and {instance}")
            if pin != OUTPUT_PINS[kind]:
                raise GlitchError(f"{net} is driven from {instance}/{pin}, not from its output")
            driver = entry
        else:
            if pin != "A":
                raise GlitchError(f"{net} reaches {instance}/{pin}, not an input that is modelled")
            output_net = net_of_pin.get((instance, OUTPUT_PINS[kind]))
            if output_net is None:
                raise GlitchError(f"the output of the load {instance} is on no net")
            entry["output_net"] = output_net
            loads.append(entry)
    if driver is None or not loads:
        raise GlitchError(f"{net} has no driver or no loads in the layout")

    victim_nodes = {node for node, _ in network["conn"]}
    for node, _ in network["ground"]:
        victim_nodes.add(node)
    for first, second, _ in network["res"]:
        victim_nodes.update((first, second))
    own = network["index"] + ":"

    def on_victim(node):
        return node in victim_nodes or node.startswith(own)

    # Stop on an extraction without coupling, which would read as no glitch
    if not any(value > 0 for _, _, value in network["coupling"]):
        raise GlitchError(f"the extraction holds no coupling capacitance on {net}")
    coupling = {}
    for first, second, value in network["coupling"]:
        if value <= 0:
            continue
        if on_victim(first) and not on_victim(second):
            mine, other = first, second
        elif on_victim(second) and not on_victim(first):
            mine, other = second, first
        else:
            raise GlitchError(f"coupling between {first} and {second} does not cross the edge of {net}")
        aggressor = node_net(other, spef, net_of_pin)
        if aggressor not in def_nets:
            raise GlitchError(f"the neighbour node {other} of {net} is on no net of the layout")
        coupling.setdefault(aggressor, []).append((mine, value))
    return {"net": net, "driver": driver, "loads": loads, "network": network, "coupling": coupling}


def run_slews(args, corner, spef_path, aggressors, spelling, folder):
    """The fastest edges of the neighbours, from a timing run at one corner."""
    nets_file = os.path.join(folder, f"neighbours_{corner}.txt")
    slews_file = os.path.join(folder, f"slews_{corner}.txt")
    log_file = os.path.join(folder, f"slews_{corner}.log")
    with open(nets_file, "w") as stream:
        for name in sorted(aggressors):
            stream.write(spelling[name] + "\n")
    environment = dict(os.environ, GLITCH_CORNER=corner, GLITCH_DEF=args.def_file, GLITCH_SPEF=spef_path,
                       GLITCH_SDC=args.sdc, GLITCH_NETS=nets_file, GLITCH_SLEWS=slews_file,
                       GLITCH_THREADS=str(max(1, args.threads // 2)))
    if os.path.exists(slews_file):
        os.remove(slews_file)
    with open(log_file, "w") as log:
        result = subprocess.run([args.openroad, "-no_init", "-exit", args.slew_script], stdout=log,
                                stderr=subprocess.STDOUT, env=environment, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(slews_file):
        tail = open(log_file).read().splitlines()[-10:]
        raise GlitchError(f"the timing run at the {corner} corner failed, log in {log_file}:\n" + "\n".join(tail))
    slews = {}
    with open(slews_file) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 6:
                raise GlitchError(f"{slews_file}: unread line: {line.strip()}")
            values = [None if word == "none" else float(word) for word in words[1:5]]
            slews[plain(words[0])] = dict(zip(("fastest rise", "fastest fall", "driver rise", "driver fall"), values))
    missing = set(aggressors) - set(slews)
    if missing:
        raise GlitchError(f"{slews_file} gives no edge for {len(missing)} neighbours, such as {sorted(missing)[0]}")
    return slews


def write_deck(path, model, corner, rest, spef, slews, settings, kit, subcircuits, scale, source):
    """One transistor-level deck of a net at a corner, resting high or low."""
    supply = settings["nom_voltage"]
    falling = rest == "high"
    edge = "fall" if falling else "rise"
    span = (settings[f"slew_upper_threshold_pct_{edge}"] - settings[f"slew_lower_threshold_pct_{edge}"]) / 100.0
    cap_unit = spef["cap_unit"]
    res_unit = spef["res_unit"]
    network = model["network"]

    nodes = {}

    def node(name):
        if name not in nodes:
            nodes[name] = f"n{len(nodes) + 1}"
        return nodes[name]

    # Take each neighbour's ramp from its edge rate
    # A neighbour that timing leaves without an edge takes the fastest edge of
    # the others, so that no neighbour is taken as quiet.
    key = f"{source} {edge}"
    known = [slews[name][key] for name in model["coupling"] if slews[name][key]]
    if not known:
        raise GlitchError(f"no neighbour of {model['net']} has a {edge} edge at the {corner} corner")
    fastest = min(known)
    ramps = {}
    untimed = 0
    for name in model["coupling"]:
        slew = slews[name][key]
        if not slew:
            slew = fastest
            untimed += 1
        ramps[name] = slew / span
    longest = max(ramps.values())
    middle = 0.5e-9 + longest * 1e-9
    stop = middle + longest * 1e-9 + 8e-9

    lines = [f"* {model['net']} at the {corner} corner, resting {rest}, neighbours switching {'down' if falling else 'up'}"]
    lines.append(f".lib {kit['models']} {CORNERS[corner]['models']}")
    lines.append(f".include {kit['cells']}")
    lines.append(f".temp {settings['nom_temperature']:g}")
    lines.append(".option method=gear")
    lines.append(f"vsupply vdd 0 {supply:g}")
    lines.append("")

    # Hold the driver's input at the level that keeps the net resting
    driver = model["driver"]
    high = (rest == "high") != (driver["kind"] == "inv")
    lines.append(f"vhold hold 0 {supply if high else 0:g}")
    lines.append(instance_line("xdriver", driver["master"], subcircuits,
                               {"A": "hold", OUTPUT_PINS[driver["kind"]]: node(driver["node"])}))
    lines.append("")

    # Add the extracted wire of the net
    for index, (first, second, value) in enumerate(network["res"], 1):
        lines.append(f"r{index} {node(first)} {node(second)} {max(value * res_unit, 1e-3):.6g}")
    for index, (name, value) in enumerate(network["ground"], 1):
        if value > 0:
            lines.append(f"cg{index} {node(name)} 0 {value * cap_unit:.6g}")
    lines.append("")

    # Couple the net to each neighbour, driven by an ideal ramp
    coupled = 0.0
    index = 0
    for number, name in enumerate(sorted(model["coupling"]), 1):
        ramp = ramps[name] * 1e-9
        start = middle - ramp / 2
        first, last = (supply, 0.0) if falling else (0.0, supply)
        lines.append(f"va{number} a{number} 0 pwl(0 {first:g} {start:.6g} {first:g} {start + ramp:.6g} {last:g})")
        for victim_node, value in model["coupling"][name]:
            index += 1
            farads = value * cap_unit * scale
            coupled += farads
            lines.append(f"cc{index} {node(victim_node)} a{number} {farads:.6g}")
    lines.append("")

    # Place each load, its output loaded by its own net
    probes = []
    for number, load in enumerate(model["loads"], 1):
        output = f"out{number}"
        lines.append(instance_line(f"xload{number}", load["master"], subcircuits,
                                   {"A": node(load["node"]), OUTPUT_PINS[load["kind"]]: output}))
        load_cap = spef["totals"].get(load["output_net"])
        if load_cap is None and load["output_net"] in spef["networks"]:
            load_cap = spef["networks"][load["output_net"]]["total"]
        if load_cap is None:
            raise GlitchError(f"the extraction gives no capacitance for {load['output_net']}, the output of {load['instance']}")
        lines.append(f"cout{number} {output} 0 {load_cap * cap_unit:.6g}")
        probes.append((load, node(load["node"]), output))
    lines.append("")

    vectors = " ".join(f"v({input_node}) v({output})" for _, input_node, output in probes)
    lines += [".control", "set wr_singlescale", "set wr_vecnames", "option numdgt=7",
              f"tran 2p {stop:.6g} 0 5p", f"wrdata wave.txt {vectors}", "quit", ".endc", ".end", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    ground = sum(value for _, value in network["ground"]) * cap_unit
    return {"probes": probes, "stop": stop, "middle": middle, "supply": supply, "coupled": coupled,
            "ground": ground, "neighbours": len(model["coupling"]), "untimed": untimed,
            "fastest": min(ramps.values()) * span, "slowest": longest * span}


def instance_line(name, master, subcircuits, pins):
    ports = subcircuits.get(master)
    if ports is None:
        raise GlitchError(f"the kit's cell netlist has no {master}")
    connections = []
    for port in ports:
        if port == "VDD":
            connections.append("vdd")
        elif port == "VSS":
            connections.append("0")
        elif port in pins:
            connections.append(pins[port])
        else:
            raise GlitchError(f"{master} has a pin {port} that the model leaves open")
    return f"{name} {' '.join(connections)} {master}"


def run_deck(folder, init_file):
    """Run ngspice in batch mode in the deck's folder."""
    shutil.copyfile(init_file, os.path.join(folder, ".spiceinit"))
    wave = os.path.join(folder, "wave.txt")
    if os.path.exists(wave):
        os.remove(wave)
    environment = dict(os.environ, PDK=KIT, OMP_NUM_THREADS="1")
    with open(os.path.join(folder, "deck.log"), "w") as log:
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                env=environment, timeout=1800)
    return result.returncode


def crossing_time(times, values, level):
    """Time that a waveform spends beyond a level, with linear interpolation."""
    total = 0.0
    for index in range(1, len(times)):
        t0, t1 = times[index - 1], times[index]
        v0, v1 = values[index - 1] - level, values[index] - level
        if v0 >= 0 and v1 >= 0:
            total += t1 - t0
        elif v0 >= 0 or v1 >= 0:
            share = (v0 if v0 >= 0 else v1) / (abs(v0) + abs(v1))
            total += (t1 - t0) * share
    return total


def measure(folder, deck):
    """Glitch peak and width at each load's input, swing at its output."""
    log_text = open(os.path.join(folder, "deck.log")).read()
    problems = [line for line in log_text.splitlines()
                if re.search(r"\berror\b|Timestep too small|singular matrix|no such vector|cannot open", line, re.I)]
    if problems:
        raise GlitchError(f"ngspice in {folder}: {problems[0].strip()}")
    wave = os.path.join(folder, "wave.txt")
    if not os.path.isfile(wave):
        raise GlitchError(f"ngspice wrote no waveforms in {folder}")
    with open(wave) as stream:
        header = stream.readline().split()
        rows = [[float(word) for word in line.split()] for line in stream if line.strip()]
    expected = 1 + 2 * len(deck["probes"])
    if len(header) != expected or not rows or any(len(row) != expected for row in rows):
        raise GlitchError(f"{wave}: {len(header)} columns, {expected} expected")
    times = [row[0] for row in rows]
    if times[-1] < deck["stop"] * 0.999:
        raise GlitchError(f"{wave} ends at {times[-1]:.3g} s, before {deck['stop']:.3g} s")
    supply = deck["supply"]
    level = supply if deck["rest"] == "high" else 0.0
    results = []
    for number, (load, _, _) in enumerate(deck["probes"]):
        inputs = [row[1 + 2 * number] for row in rows]
        outputs = [row[2 + 2 * number] for row in rows]

        # Check that the operating point holds the net at its resting level
        if abs(inputs[0] - level) > 0.05 * supply:
            raise GlitchError(f"{wave}: the input of {load['instance']} starts at {inputs[0]:.3f} V, not {level:g} V")

        deviation = [abs(value - inputs[0]) for value in inputs]
        swing = max(abs(value - outputs[0]) for value in outputs)
        peak = max(deviation)
        width = crossing_time(times, deviation, WIDTH_LEVEL * supply)
        if any(math.isnan(value) for value in (peak, swing, width)):
            raise GlitchError(f"{wave}: no number for {load['instance']}")
        results.append({"load": load, "peak": peak, "width": width, "swing": swing})
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--spef-slow", required=True, help="extraction without fill, scaled for the slow corner")
    parser.add_argument("--spef-fast", required=True, help="extraction without fill, scaled for the fast corner")
    parser.add_argument("--sdc", required=True, help="functional constraints for the timing run")
    parser.add_argument("--nets", nargs="+", required=True, help="reset nets to simulate")
    parser.add_argument("--rest", nargs="+", choices=("high", "low"), default=["high", "low"],
                        help="resting levels of the nets")
    parser.add_argument("--scale-coupling", type=float, default=1.0, help="factor on every coupling capacitance")
    parser.add_argument("--edges", choices=("fastest", "driver"), default="fastest",
                        help="neighbour edge: the fastest on any pin in either analysis, or the driver's in setup")
    parser.add_argument("--out", required=True, help="folder of decks, waveforms and the report")
    parser.add_argument("--openroad", default="openroad", help="timing tool for the neighbours' edges")
    parser.add_argument("--slew-script", default="scripts/reset_glitch.tcl")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        return check(args)
    except GlitchError as problem:
        say(f"FAIL, {problem}")
        return 1


def check(args):
    # Find every input file first
    kit_root = os.path.join(args.pdk_root, KIT)
    kit = {
        "models": need(os.path.join(kit_root, "libs.tech", "ngspice", "models", "cornerMOSlv.lib"), "model corners"),
        "cells": need(os.path.join(kit_root, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice"), "cell netlist"),
        "init": need(os.path.join(kit_root, "libs.tech", "ngspice", ".spiceinit"), "ngspice set-up"),
    }
    for model in ("psp103.osdi", "psp103_nqs.osdi"):
        need(os.path.join(kit_root, "libs.tech", "ngspice", "osdi", model), "compiled model")
    spef_paths = {"slow": need(args.spef_slow, "slow extraction"), "fast": need(args.spef_fast, "fast extraction")}
    need(args.def_file, "layout")
    need(args.sdc, "constraints file")
    need(args.slew_script, "timing script")
    if shutil.which("ngspice") is None or shutil.which(args.openroad) is None:
        raise GlitchError("ngspice or the timing tool is not on the path")
    settings = {corner: read_liberty(need(os.path.join(kit_root, "libs.ref", "sg13g2_stdcell", "lib", CORNERS[corner]["liberty"]),
                                          "cell timing")) for corner in CORNERS}
    subcircuits = read_subcircuits(kit["cells"])
    os.makedirs(args.out, exist_ok=True)
    report_file = os.path.join(args.out, "reset_glitch.rpt")
    if os.path.exists(report_file):
        os.remove(report_file)
    victims = [plain(net) for net in args.nets]

    # Read the layout's instances and nets
    say(f"reading {args.def_file}")
    masters, def_nets, spelling = read_def(args.def_file)
    net_of_pin = {}
    for net, connections in def_nets.items():
        for connection in connections:
            net_of_pin[connection] = net
    outputs = set()
    for net in victims:
        if net not in def_nets:
            raise GlitchError(f"the layout has no net {net}")
        for instance, pin in def_nets[net]:
            master = masters.get(instance, "")
            match = CELL_PATTERN.match(master)
            if match and pin == "A" and (instance, OUTPUT_PINS[match.group(1)]) in net_of_pin:
                outputs.add(net_of_pin[(instance, OUTPUT_PINS[match.group(1)])])

    # Build each net's model and the neighbours' edges at each corner
    models = {}
    slews = {}
    extractions = {}
    for corner in CORNERS:
        say(f"reading {spef_paths[corner]}")
        spef = read_spef(spef_paths[corner], set(victims), outputs)
        extractions[corner] = spef
        models[corner] = [victim_model(net, masters, def_nets, spef, net_of_pin) for net in victims]
    neighbours = set()
    for model in models["slow"]:
        neighbours.update(model["coupling"])
    say(f"timing {len(neighbours)} neighbours of {len(victims)} nets at {' and '.join(CORNERS)}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {corner: pool.submit(run_slews, args, corner, spef_paths[corner], neighbours, spelling, args.out)
                for corner in CORNERS}
        for corner, job in jobs.items():
            slews[corner] = job.result()

    # Write the decks
    decks = []
    for corner in CORNERS:
        for model in models[corner]:
            missing = set(model["coupling"]) - set(slews[corner])
            if missing:
                raise GlitchError(f"no edge for {sorted(missing)[0]} at the {corner} corner")
            for rest in args.rest:
                folder = os.path.join(args.out, model["net"], f"{corner}_{rest}")
                os.makedirs(folder, exist_ok=True)
                deck = write_deck(os.path.join(folder, "deck.sp"), model, corner, rest, extractions[corner],
                                  slews[corner], settings[corner], kit, subcircuits, args.scale_coupling, args.edges)
                deck.update({"net": model["net"], "corner": corner, "rest": rest, "folder": folder})
                decks.append(deck)
                say(f"{model['net']} {corner} resting {rest}: driver {model['driver']['master']}, {len(model['loads'])} loads, "
                    f"{deck['neighbours']} neighbours, {deck['coupled'] * 1e15:.1f} fF coupled against "
                    f"{deck['ground'] * 1e15:.1f} fF to ground, edges {deck['fastest'] * 1e3:.0f} to "
                    f"{deck['slowest'] * 1e3:.0f} ps" + (f", {deck['untimed']} untimed taken at the fastest" if deck["untimed"] else ""))

    # Run the decks, a few at a time
    say(f"running {len(decks)} decks on ngspice, {args.threads} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        codes = list(pool.map(lambda deck: run_deck(deck["folder"], kit["init"]), decks))
    for deck, code in zip(decks, codes):
        if code != 0:
            raise GlitchError(f"ngspice exited with {code} in {deck['folder']}")

    # Compare each load with the limits
    report = []
    heading = (f"{'net':<24} {'corner':<6} {'rest':<5} {'load':<18} {'master':<14} {'peak (V)':>8} {'peak':>7} "
               f"{'width (ns)':>10} {'output':>7} {'result':<6}")
    report.append(f"Crosstalk glitches on reset nets, limits {INPUT_LIMIT:.0%} of the supply at a load's input "
                  f"and {OUTPUT_LIMIT:.0%} at its output, width at {WIDTH_LEVEL:.0%}")
    report.append(f"Neighbours switching together at their {args.edges} edges, coupling scaled by {args.scale_coupling:g}")
    for corner in CORNERS:
        report.append(f"Corner {corner}: models {CORNERS[corner]['models']}, {settings[corner]['nom_voltage']:g} V, "
                      f"{settings[corner]['nom_temperature']:g} C")
    report.append(heading)
    failed = set()
    for deck in decks:
        for result in measure(deck["folder"], deck):
            supply = deck["supply"]
            peak = result["peak"] / supply
            swing = result["swing"] / supply
            good = peak <= INPUT_LIMIT and swing <= OUTPUT_LIMIT
            if not good:
                failed.add(deck["net"])
            report.append(f"{deck['net']:<24} {deck['corner']:<6} {deck['rest']:<5} {result['load']['instance']:<18} "
                          f"{result['load']['master']:<14} {result['peak']:8.3f} {peak:7.1%} {result['width'] * 1e9:10.3f} "
                          f"{swing:7.1%} {'pass' if good else 'FAIL':<6}")
    for net in victims:
        report.append(f"{net}: {'FAIL' if net in failed else 'pass'}")
    verdict = (f"reset glitch: failed, {len(failed)} of {len(victims)} nets: {' '.join(sorted(failed))}" if failed
               else f"reset glitch: passed, {len(victims)} nets at {' and '.join(CORNERS)}")
    report.append(verdict)
    with open(report_file, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
