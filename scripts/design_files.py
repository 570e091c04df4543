"""Readers for the flat netlist, the DEF and the LEF views."""

import re
import subprocess
from collections import defaultdict


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def flow_settings(names, config="flow/config.tcl"):
    script = f"source {{{config}}}\n" + "".join(f"puts \"{name}=[set {name}]\"\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def layout_lefs(config="flow/config.tcl"):
    settings = flow_settings(["cell_lef", "io_lef", "bondpad_lef", "sram_lefs"], config)
    return [settings["cell_lef"], settings["io_lef"], settings["bondpad_lef"]] + settings["sram_lefs"].split()


class Master:
    def __init__(self, name, cell_class, width, height, pins):
        self.name = name
        self.cell_class = cell_class
        self.width = width
        self.height = height
        self.pins = pins


def read_lef(paths):
    """Size, class and pin directions of each macro."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            cell_class = re.search(r"CLASS ([^;]+);", body)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN (\S+)\s*\n.*?DIRECTION (\w+)", body, re.S | re.M)}
            masters.setdefault(name, Master(name, cell_class.group(1).strip() if cell_class else "",
                                            float(size.group(1)), float(size.group(2)), pins))
        for name, width, height in re.findall(r"^SITE\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            masters.setdefault(name, Master(name, "SITE", float(width), float(height), {}))
    return masters


class Netlist:
    def __init__(self, top, ports, instances):
        self.top = top
        self.ports = ports
        self.instances = instances
        self.loads = defaultdict(list)
        for name, (master, connections) in instances.items():
            for pin, net in connections.items():
                self.loads[net].append((name, pin))

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)


def read_netlist(path):
    """Instances of a flat structural netlist, each with its master and nets by pin."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    top = header.group(1)
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            direction, bus, high, low, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip().rstrip(";")):
                ports[unescape(name)] = (direction, (int(high), int(low)) if bus else None)
            continue
        if keyword in ("wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return Netlist(top, ports, instances)


class Layout:
    def __init__(self, units, die, core, rows, components):
        self.units = units
        self.die = die
        self.core = core
        self.rows = rows
        self.components = components


def read_def(path, masters):
    """Die, core, rows and placed components of a DEF, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        height = masters[site].height
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units, int(y) / units + height))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows)) if rows else None

    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    components = {}
    for statement in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        box = None
        if placed and master in masters:
            x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
            width, height = masters[master].width, masters[master].height
            if placed.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        components[unescape(name)] = (master, box)
    return Layout(units, die, core, rows, components)
