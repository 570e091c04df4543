#!/usr/bin/env python3
"""Split a sign-off power run's figures by unit and by kind of cell.

Reads, for the workload window and for the idle window, the sign-off
command's report.json, its power/instances.tsv (power of each instance), the
Liberty files that its power script names and its activity annotation, with
the final netlist. Every instance is placed in a row by its name, or, where
the synthesis or the layout tool made it without a unit in its name, by the
rows of the cells that it drives (by the cells that drive it where it drives
none). The script fails on a missing file or column, a line that it cannot
read, an instance that no rule places, and parts that do not add up to the
command's power_mw, macro_power_mw and pad_power_mw.

The flops' clock-pin power is an estimate: the Liberty's internal energy on
each register's clock pin, the mean of its rise and fall tables over their
conditions at a stated clock slew, times the clock pin's toggle rate from the
activity annotation of the same run. It lies inside the registers' figure.
"""

import argparse
import bisect
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

from check_power import power_figures

INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "pad_power_mw", "workload_ns")
# Parts must add up to the command's figures within this share
SUM_TOLERANCE = 1e-6
# Clock slew at which the clock-pin energy is read from the tables
CLOCK_SLEW_NS = 0.1

# Units of the core, by the name of the instance under u_core
UNITS = ("fe", "cal", "log", "col", "win", "ccl", "out", "clk_rst")
CORE_MODULES = {
    "u_fe_capture": "fe", "u_fe_packet": "fe", "u_fe_decode": "fe", "u_fifo": "fe",
    "u_overflow_sync": "fe", "u_cal": "cal", "u_log": "log", "u_col": "col", "u_win": "win",
    "u_ccl": "ccl", "u_out": "out", "u_clk_rst": "clk_rst",
}
# Rows of the cells that the layout tool made, by name
CLOCK_TREE = "clock tree"
RESET_TREES = "reset trees"
SCAN = "scan lockups and enable splits"
SPARES = "spare groups"
FILL = "fill, decap and antenna cells"
PADS = "pads"
NAMED_ROWS = (
    (re.compile(r"^(spare_\d+_|spare_clock(\d*|_gate|_tie)$|clkbuf_.*_spare_clock\d+$)"), SPARES),
    (re.compile(r"^(clkbuf_|out_clock_root|out_clock_leaf)"), CLOCK_TREE),
    (re.compile(r"^(core|pixel)_reset_"), RESET_TREES),
    (re.compile(r"^(u_scan_lockup_|scan_enable_split_|u_core\.u_scan_out_gate)"), SCAN),
    (re.compile(r"^(FILLER_|ANTENNA_|IO_FILL_|DECAP_|TAP_)"), FILL),
    (re.compile(r"^(u_pad_|IO_CORNER_|IO_BOND_)"), PADS),
    # The layout's buffers behind the pixel input pads feed the front end's capture flops
    (re.compile(r"^pixel_receiver_"), "fe"),
)
MEMORY = re.compile(r"^(u_core\.u_\w+\.u_\w+_ram\d*)\.u_mem$")
# Names of cells that the synthesis and the layout tool make without a unit
UNNAMED = re.compile(r"^(_\d+_|rebuffer\d+|remap\d+|load_slew\d+|max_cap\d+|hold\d+|fanout\d+|wire\d+"
                     r"|split\d+|clone\d+|gate_clone\d+|input\d+|output\d+|place\d+|net\d+|clockgate\$_\d+)$")
PAD_RING = re.compile(r"^IO_(FILL|CORNER|BOND)_")
HOLD_NAME = re.compile(r"^hold\d+$")

KINDS = ("clock buffers and gates", "registers", "combinational", "hold and delay", "memories", "pads", "fill")


class Failure(Exception):
    pass


# ---------------------------------------------------------------- Liberty

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s"(){};:,]+)|([(){};:,]))', re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read Liberty text at {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield ("s", match.group(1))
        elif match.group(2) is not None:
            yield ("w", match.group(2))
        else:
            yield ("p", match.group(3))


def parse_liberty(path):
    """A Liberty file as nested groups: (name, args, attributes, children)."""
    stream = list(tokens(open(path).read()))
    index = 0

    def group_body():
        nonlocal index
        attributes, children = {}, []
        while index < len(stream):
            kind, value = stream[index]
            if kind == "p" and value == "}":
                index += 1
                return attributes, children
            if kind == "p" and value == ";":
                index += 1
                continue
            name = value
            index += 1
            kind, value = stream[index]
            if kind == "w" and stream[index + 1][1] == ":":
                # A two-word attribute name, as some macro views write
                name = f"{name} {value}"
                index += 1
                kind, value = stream[index]
            if value == ":":
                # One value; some views leave out the semicolon at a line's end
                attributes[name] = stream[index + 1][1]
                index += 2
            elif value == "(":
                index += 1
                args = []
                while stream[index][1] != ")":
                    if stream[index][1] != ",":
                        args.append(stream[index][1])
                    index += 1
                index += 1
                if index < len(stream) and stream[index][1] == "{":
                    index += 1
                    sub_attributes, sub_children = group_body()
                    children.append((name, args, sub_attributes, sub_children))
                else:
                    existing = attributes.setdefault(name, [])
                    if isinstance(existing, list):
                        existing.append(args)
            else:
                raise Failure(f"{path}: unexpected Liberty token {value!r} after {name!r}")
        return attributes, children

    if not stream or stream[0][1] != "library":
        raise Failure(f"{path} is not a Liberty library")
    index = 0
    while stream[index][1] != "{":
        index += 1
    index += 1
    attributes, children = group_body()
    return children


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(group, slew):
    """A power table's value at a slew, by linear interpolation on its first index."""
    attributes = group[2]
    values = [number for row in attributes.get("values", []) for item in row for number in numbers(item)]
    if not values:
        raise Failure(f"a power table without values in {group[0]}")
    index = attributes.get("index_1")
    if not index:
        if len(values) != 1:
            raise Failure(f"a power table with {len(values)} values and no index")
        return values[0]
    axis = numbers(index[0][0])
    values = values[:len(axis)]
    if slew <= axis[0]:
        return values[0]
    if slew >= axis[-1]:
        return values[-1]
    k = bisect.bisect_right(axis, slew)
    share = (slew - axis[k - 1]) / (axis[k] - axis[k - 1])
    return values[k - 1] + share * (values[k] - values[k - 1])


def clock_pin_energy(pin):
    """Internal energy of a clock pin per transition at CLOCK_SLEW_NS, in pJ.

    The mean over the conditional groups, as if each condition held as often,
    plus every group without a condition, which the power engine adds to the
    conditional ones (a register whose data never changes draws that sum on
    every clock edge in the sign-off's instance table).
    """
    conditional, unconditional = [], 0.0
    for sub in pin[3]:
        if sub[0] != "internal_power":
            continue
        edges = [table_value(table, CLOCK_SLEW_NS) for table in sub[3] if table[0] in ("rise_power", "fall_power")]
        if len(edges) != 2:
            raise Failure(f"a clock pin's internal power without both a rise and a fall table")
        if "when" in sub[2]:
            conditional.append(sum(edges) / 2.0)
        else:
            unconditional += sum(edges) / 2.0
    return (sum(conditional) / len(conditional) if conditional else 0.0) + unconditional


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.directions = {}
        self.clock_pins = []
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        self.pad = False
        self.clock_energy_pj = 0.0


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no Liberty file {path}")
        for group in parse_liberty(path):
            if group[0] != "cell" or not group[1]:
                continue
            name = group[1][0]
            if name not in wanted or name in cells:
                continue
            cell = Cell(name, path)
            attributes, children = group[2], group[3]
            cell.clock_gate = "clock_gating_integrated_cell" in attributes
            cell.pad = attributes.get("pad_cell", "") == "true" or name.startswith("sg13g2_IOPad")
            for child in children:
                if child[0] in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell.sequential = True
                if child[0] == "memory":
                    cell.memory = True
                if child[0] in ("pin", "bus"):
                    pin_name = re.sub(r"\[.*\]$", "", child[1][0]) if child[1] else ""
                    direction = child[2].get("direction")
                    if direction is None:
                        for sub in child[3]:
                            if sub[0] == "pin" and "direction" in sub[2]:
                                direction = sub[2]["direction"]
                                break
                    if direction is not None:
                        cell.directions.setdefault(pin_name, direction)
                    if child[2].get("clock") == "true":
                        cell.clock_pins.append(pin_name)
                        if child[0] == "pin":
                            cell.clock_energy_pj = max(cell.clock_energy_pj, clock_pin_energy(child))
            if cell.clock_gate:
                cell.sequential = False
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing[:8])}")
    return cells


# ---------------------------------------------------------------- netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for item in NET.findall(text):
        item = item.strip()
        if "'" in item:
            continue
        names.append(re.sub(r"\s+", "", item.lstrip("\\")))
    return names


def read_netlist(path):
    """Instances with their cells and the nets on each pin of a flat Verilog netlist.

    Unlike design_files.read_netlist, it keeps the nets of bus concatenations
    (the memories' pins) and fails on a statement that it cannot read.
    """
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise Failure(f"{path} holds no module")
    instances = {}
    for statement in body.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("wire", "input", "output", "inout"):
            continue
        if words[0] == "assign":
            raise Failure(f"{path}: an assign statement, which this script does not read: {statement.strip()[:80]}")
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: cannot read the statement {statement.strip()[:80]!r}")
        cell, name, pins = match.groups()
        connections = {pin: net_names(nets) for pin, nets in CONNECTION.findall(pins)}
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


# ---------------------------------------------------------------- run files


def read_report(folder, label):
    """The power check's figures from the run's report, as the power check reads them."""
    path = os.path.join(folder, "report.json")
    figures, problem = power_figures(path, label)
    if problem:
        raise Failure(problem)
    missing = [name for name in REPORT_FIGURES if name not in figures]
    if missing:
        raise Failure(f"{label}: {path} lacks {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"no instance table {path}")
    lines = open(path).read().splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in INSTANCE_COLUMNS if column not in header]
    if missing:
        raise Failure(f"{path} lacks the columns {', '.join(missing)}")
    where = {column: header.index(column) for column in INSTANCE_COLUMNS}
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            values = [float(fields[where[column]]) for column in INSTANCE_COLUMNS[2:]]
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: cannot read {line[:80]!r}")
        table[fields[where["instance"]]] = (fields[where["cell"]], *values)
    return table


def read_libraries(folder):
    path = os.path.join(folder, "power", "power.tcl")
    if not os.path.isfile(path):
        raise Failure(f"no power script {path}")
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", open(path).read())
    if not match:
        raise Failure(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def digest(path):
    if not os.path.isfile(path):
        raise Failure(f"no Liberty file {path}")
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise Failure(f"no activity annotation {path}")
    rates = {}
    for number, line in enumerate(open(path), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line.rstrip("\n"))
        if not match:
            raise Failure(f"{path}:{number}: cannot read {line[:80]!r}")
        try:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read the rate in {line[:80]!r}")
    if not rates:
        raise Failure(f"{path} holds no activity")
    return rates


# ---------------------------------------------------------------- placing


class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, (cell_name, connections) in instances.items():
            cell = cells.get(cell_name)
            if cell is None and PAD_RING.match(name):
                continue
            for pin, nets in connections.items():
                direction = cell.directions.get(pin) if cell else None
                if direction is None:
                    raise Failure(f"{name}: pin {pin} of {cell_name} has no direction in the Liberty")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))

    def fanout(self, name):
        cell_name, connections = self.instances[name]
        cell = self.cells[cell_name]
        result = []
        for pin, nets in connections.items():
            if cell.directions.get(pin) == "output":
                for net in nets:
                    result.extend(self.sinks.get(net, []))
        return result

    def fanin(self, name):
        cell_name, connections = self.instances[name]
        cell = self.cells[cell_name]
        result = []
        for pin, nets in connections.items():
            if cell.directions.get(pin) != "output":
                for net in nets:
                    if net in self.drivers:
                        result.append(self.drivers[net])
        return result


def named_row(name):
    """The row of an instance whose name gives it, or None."""
    for pattern, row in NAMED_ROWS:
        if pattern.match(name):
            return row
    match = MEMORY.match(name)
    if match:
        return match.group(1).replace("u_core.", "")
    if name.startswith("u_core."):
        module = name.split(".")[1]
        if module in CORE_MODULES:
            return CORE_MODULES[module]
    return None


def vote(votes):
    """The row with the most votes, the first by name on a tie, or None."""
    if not votes:
        return None
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def propagate(rows, unplaced, neighbours):
    """Rows of the unplaced instances from their neighbours' rows, each after its unplaced neighbours."""
    result = {}
    links = {name: [other for other in neighbours(name) if not other.startswith("ANTENNA_")] for name in unplaced}
    waiting = {name: sum(1 for other in links[name] if other in unplaced) for name in unplaced}
    users = defaultdict(list)
    for name in unplaced:
        for other in links[name]:
            if other in unplaced:
                users[other].append(name)
    ready = [name for name in unplaced if waiting[name] == 0]
    done = set()
    while True:
        while ready:
            name = ready.pop()
            done.add(name)
            votes = Counter()
            for other in links[name]:
                row = rows.get(other, result.get(other))
                if row is not None:
                    votes[row] += 1
            result[name] = vote(votes)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        left = [name for name in unplaced if name not in done]
        if not left:
            return result
        # A loop among unplaced cells: take the one with the fewest unplaced neighbours first
        ready.append(min(left, key=lambda name: (waiting[name], name)))
        waiting[ready[-1]] = 0


def place_rows(names, design, fixed):
    """Rows of every instance: by name or by FIXED, else by what it drives, else by what drives it."""
    rows = dict(fixed)
    for name in names:
        if name in rows:
            continue
        row = named_row(name)
        if row is not None:
            rows[name] = row
        elif not UNNAMED.match(name):
            raise Failure(f"no rule places the instance {name}")
    unplaced = {name for name in names if name not in rows}
    for name in unplaced:
        if name not in design.instances:
            raise Failure(f"no rule places the instance {name}, which the netlist does not hold")
    by_fanout = propagate(rows, unplaced, lambda name: [sink for sink, _ in design.fanout(name)])
    rows.update({name: row for name, row in by_fanout.items() if row is not None})
    left = {name for name, row in by_fanout.items() if row is None}
    by_fanin = propagate(rows, left, lambda name: [driver for driver, _ in design.fanin(name)])
    for name in sorted(left):
        if by_fanin[name] is None:
            raise Failure(f"no rule places the instance {name}: it drives and is driven by no placed cell")
        rows[name] = by_fanin[name]
    return rows


def clock_network(design):
    """Combinational instances on clock paths: traced back from every clock pin."""
    network = set()
    stack = []
    for name, (cell_name, connections) in design.instances.items():
        cell = design.cells.get(cell_name)
        if cell is None:
            continue
        for pin in cell.clock_pins:
            for net in connections.get(pin, []):
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if not driver:
            continue
        name = driver[0]
        cell = design.cells[design.instances[name][0]]
        if cell.sequential or cell.memory or cell.pad:
            continue
        network.add(name)
        if cell.clock_gate:
            for pin in cell.clock_pins:
                stack.extend(design.instances[name][1].get(pin, []))
            continue
        for pin, nets in design.instances[name][1].items():
            if cell.directions.get(pin) != "output":
                stack.extend(nets)
    return network


def clock_gates(design):
    """The nearest clock gate up each register's clock path, or None."""
    def source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = design.drivers.get(net)
            if not driver:
                return None
            name = driver[0]
            cell = design.cells[design.instances[name][0]]
            if cell.clock_gate:
                return name
            if cell.sequential or cell.memory or cell.pad:
                return None
            inputs = [nets for pin, nets in design.instances[name][1].items()
                      if cell.directions.get(pin) != "output" and nets]
            if len(inputs) != 1:
                # A clock mux or other logic: follow its first clock-carrying input
                inputs = [nets for pin, nets in design.instances[name][1].items()
                          if cell.directions.get(pin) != "output" and nets and nets[0] in design.drivers]
                if not inputs:
                    return None
            net = inputs[0][0]
        return None

    nearest = {}
    for name, (cell_name, connections) in design.instances.items():
        cell = design.cells.get(cell_name)
        if cell is None or not cell.sequential:
            continue
        nets = [net for pin in cell.clock_pins for net in connections.get(pin, [])]
        nearest[name] = source(nets[0]) if nets else None
    return nearest


def kind_of(name, cell, cells, network):
    if cell not in cells:
        return "fill"
    info = cells[cell]
    if info.memory:
        return "memories"
    if info.pad:
        return "pads"
    if info.clock_gate or name in network:
        return "clock buffers and gates"
    if info.sequential:
        return "registers"
    if HOLD_NAME.match(name) or cell.startswith("sg13g2_dlygate"):
        return "hold and delay"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill"
    return "combinational"


# ---------------------------------------------------------------- report


def register_group(name):
    return re.sub(r"(\[\d+\])*(\$\S*)?$", "", name.split("$")[0]).rstrip()


def split_window(label, folder, design, cells, network, gates):
    figures = read_report(folder, label)
    table = read_instances(folder)
    activity = read_activity(folder)
    # Inferred clock gates go with the registers that they clock
    named = {name: named_row(name) for name in table}
    ends = {name: row for name, row in named.items() if row is not None and table[name][0] in cells
            and (cells[table[name][0]].sequential or cells[table[name][0]].memory)}
    clock_cells = {name for name in table if name in network and name not in ends}
    clocked = propagate(ends, clock_cells, lambda name: [sink for sink, _ in design.fanout(name)])
    fixed = {name: clocked[name] for name in clock_cells
             if named[name] is None and cells[table[name][0]].clock_gate and clocked[name] is not None}
    rows = place_rows(list(table), design, fixed)
    power = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    clock_pins = defaultdict(float)
    groups = defaultdict(lambda: [0, 0.0, 0.0, ""])
    still = [0, 0.0, 0.0]
    under = defaultdict(list)
    ungated = Counter()
    ungated_mw = defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in table.items():
        row = rows[name]
        kind = kind_of(name, cell, cells, network)
        power[row][kind] += total * 1e3
        counts[row] += 1
        info = cells.get(cell)
        if info and info.sequential:
            rate = None
            for pin in info.clock_pins:
                key = f"{name}.{pin}"
                if key in activity:
                    rate = activity[key]
            if rate is None:
                raise Failure(f"{label}: no activity on the clock pin of {name}")
            pin_mw = info.clock_energy_pj * 1e-12 * rate * 1e3
            clock_pins[row] += pin_mw
            output_rate = max([activity.get(f"{name}.{pin}", 0.0) for pin, direction in info.directions.items()
                               if direction == "output"] or [0.0])
            # Clock-pin power on the clock cycles in which no output changed
            idle_mw = info.clock_energy_pj * 1e-12 * max(rate - 2.0 * output_rate, 0.0) * 1e3
            if output_rate == 0.0 and rate > 0.0:
                still[0] += 1
                still[1] += pin_mw
                still[2] += internal * 1e3
            gate = gates.get(name)
            if gate is not None:
                under[gate].append((info.clock_energy_pj, rate))
            else:
                ungated[row] += 1
                ungated_mw[row] += pin_mw
            group = groups[register_group(name)]
            group[0] += 1
            group[1] += pin_mw
            group[2] += idle_mw
            group[3] = row
    # Each inferred or unit gate: its registers, its own power, and the
    # clock-pin power that it keeps off them (their energy times the toggles
    # of its input clock that it does not pass)
    gate_rows = []
    for gate, loads in under.items():
        cell = table[gate][0]
        info = cells[cell]
        inputs = [f"{gate}.{pin}" for pin in info.clock_pins]
        outputs = [f"{gate}.{pin}" for pin, direction in info.directions.items() if direction == "output"]
        if not all(key in activity for key in inputs + outputs):
            raise Failure(f"{label}: no activity on the clock pins of the gate {gate}")
        rate_in = activity[inputs[0]]
        saved = sum(energy * 1e-12 * max(rate_in - rate, 0.0) * 1e3 for energy, rate in loads)
        gate_rows.append((gate, rows[gate], len(loads), table[gate][4] * 1e3, saved))
    # The clock network by the row of the registers and memories that it clocks
    # (a shared buffer goes with most of its loads)
    clock_by_row = defaultdict(lambda: [0.0, 0.0, 0])
    for name in clock_cells:
        row = clocked[name]
        if row is None:
            raise Failure(f"{label}: the clock cell {name} clocks no register or memory")
        entry = clock_by_row[row]
        entry[0 if cells[table[name][0]].clock_gate else 1] += table[name][4] * 1e3
        entry[2] += 1
    total = sum(sum(kinds.values()) for kinds in power.values())
    checks = [("power_mw", total, figures["power_mw"]),
              ("macro_power_mw", sum(kinds["memories"] for kinds in power.values()), figures["macro_power_mw"]),
              ("pad_power_mw", sum(kinds["pads"] for kinds in power.values()), figures["pad_power_mw"])]
    for figure, ours, theirs in checks:
        if abs(ours - theirs) > SUM_TOLERANCE * max(abs(theirs), 1.0):
            raise Failure(f"{label}: the parts add up to {ours:.6f} mW against the command's {figure} {theirs:.6f}")
    return {"label": label, "folder": folder, "figures": figures, "power": power, "counts": counts,
            "clock_pins": clock_pins, "still": still,
            "gate_rows": gate_rows, "ungated": ungated, "clock_by_row": clock_by_row, "ungated_mw": ungated_mw, "groups": groups, "instances": len(table)}


def row_order(windows):
    rows = set()
    for window in windows:
        rows.update(window["power"])
    memories = sorted(row for row in rows if "_ram" in row)
    special = [CLOCK_TREE, RESET_TREES, SCAN, SPARES, FILL, PADS]
    known = set(UNITS) | set(memories) | set(special)
    other = sorted(rows - known)
    if other:
        raise Failure(f"rows without an order: {', '.join(other)}")
    return list(UNITS) + [CLOCK_TREE, RESET_TREES, SCAN, SPARES, FILL] + memories + [PADS]


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def window_lines(window, order):
    figures = window["figures"]
    power = window["power"]
    cells_mw = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    lines = [f"Power by row and kind, mW, over {figures['workload_ns']:.0f} ns "
             f"({window['instances']} instances)", ""]
    header = ["Row", "Cells"] + [kind.capitalize() for kind in KINDS] + ["Total", "Clock pins (est.)"]
    rows = []
    for row in order:
        kinds = power.get(row, {})
        rows.append([row, str(window["counts"].get(row, 0))] + [f"{kinds.get(kind, 0.0):.3f}" for kind in KINDS]
                    + [f"{sum(kinds.values()):.3f}", f"{window['clock_pins'].get(row, 0.0):.3f}"])
    totals = [sum(kinds.get(kind, 0.0) for kinds in power.values()) for kind in KINDS]
    rows.append(["All", str(window["instances"])] + [f"{value:.3f}" for value in totals]
                + [f"{sum(totals):.3f}", f"{sum(window['clock_pins'].values()):.3f}"])
    lines += rst_table(header, rows)
    clock_kind = totals[KINDS.index("clock buffers and gates")]
    pins = sum(window["clock_pins"].values())
    lines += ["", f"- Command's figures: power_mw {figures['power_mw']:.3f}, macro_power_mw "
              f"{figures['macro_power_mw']:.3f}, pad_power_mw {figures['pad_power_mw']:.3f}; standard cells "
              f"{cells_mw:.3f} mW.",
              f"- Command's groups: clock_power_mw {figures['clock_power_mw']:.3f}, sequential_power_mw "
              f"{figures['sequential_power_mw']:.3f}, combinational_power_mw {figures['combinational_power_mw']:.3f}. "
              f"This script's clock kind (the clock gates and every cell on a clock path) comes to "
              f"{clock_kind:.3f} mW.",
              f"- Clock network: the command's clock_power_mw {figures['clock_power_mw']:.3f} mW plus the "
              f"registers' clock pins, estimated at {pins:.3f} mW, is {figures['clock_power_mw'] + pins:.3f} mW. "
              f"The estimate lies inside sequential_power_mw.",
              f"- Check of the estimate: the {window['still'][0]} clocked registers whose outputs did not toggle "
              f"in the window draw {window['still'][2]:.3f} mW of internal power in the instance table, and the "
              f"estimate gives their clock pins {window['still'][1]:.3f} mW.", ""]
    return lines


def report(windows, run, netlist):
    order = row_order(windows)
    lines = ["Power by unit and kind", "======================", "",
             f"Generated by ``scripts/power_split.py`` from sign-off run {run}: do not edit.", "",
             f"Netlist ``{netlist}``. Each window is a sign-off power run at the typical corner; "
             "its report and instance table are read as the command wrote them.", "",
             "Rows: the core's units by their names, with the cells that the synthesis and the layout tool made "
             "placed by the rows of the cells that they drive (by their drivers where they drive none), and "
             "the inferred clock gates by the rows of the registers that they clock; the "
             "clock tree's buffers, the reset trees, the scan lockup latches, enable splits and scan-out gates, "
             "the spare groups with their clock tree, the fill, decap and antenna cells, each memory instance "
             "and the pads in rows of their own.", "",
             "Kinds: clock buffers and gates are the clock gates and every cell on a path back from a clock pin; "
             "registers are the Liberty's flops and latches; memories and pads by their Liberty; hold and delay "
             "cells are the layout tool's hold buffers and the delay cells. The clock pins column is an "
             f"estimate: each register's clock-pin energy from the Liberty at {CLOCK_SLEW_NS:.2f} ns of slew, "
             "the mean of its rise and fall tables over their conditions, times the clock pin's toggle rate "
             "from the run's activity; it lies inside the registers' figure.", ""]
    for window in windows:
        title = f"{window['label'].capitalize()} window"
        lines += [title, "-" * len(title), "", f"Sign-off power run folder ``{window['folder']}``.", ""]
        lines += window_lines(window, order)
    workload = windows[0]
    groups = workload["groups"]
    idle_total = sum(group[2] for group in groups.values())
    by_row = defaultdict(lambda: [0, 0.0, 0.0])
    for group in groups.values():
        entry = by_row[group[3]]
        entry[0] += group[0]
        entry[1] += group[1]
        entry[2] += group[2]
    lines += ["Register clock pins in the workload window", "------------------------------------------", "",
              "Clock-pin power (estimate) of each row's registers, and the part of it spent in clock cycles in "
              "which the register's output did not change (the clock cycles, half the clock pin's toggle rate, "
              "less the output's toggle rate, times the energy of a cycle): an upper bound of what finer clock gating could save "
              "on that row, before the gates' own power.", ""]
    rows = [[row, str(entry[0]), f"{entry[1]:.3f}", f"{entry[2]:.3f}"]
            for row, entry in sorted(by_row.items(), key=lambda item: -item[1][1])]
    rows.append(["All", str(sum(entry[0] for entry in by_row.values())),
                 f"{sum(entry[1] for entry in by_row.values()):.3f}", f"{idle_total:.3f}"])
    lines += rst_table(["Row", "Registers", "Clock pins, mW", "Of which without a change, mW"], rows)
    lines += ["", "The 30 register groups (RTL names, bits together) with the most clock-pin power in cycles "
              "without a change:", ""]
    top = sorted(groups.items(), key=lambda item: -item[1][2])[:30]
    rows = [[f"``{name}``", group[3], str(group[0]), f"{group[1]:.3f}", f"{group[2]:.3f}"] for name, group in top]
    lines += rst_table(["Register group", "Row", "Bits", "Clock pins, mW", "Without a change, mW"], rows)
    lines.append("")
    lines += clock_lines(windows, order)
    lines += gate_lines(workload)
    return "\n".join(lines)


def clock_lines(windows, order):
    lines = ["Clock network by the row that it clocks", "---------------------------------------", "",
             "The clock gates and the cells on clock paths, each placed in the row of the registers and memories "
             "that it clocks (a shared buffer with most of its loads), and the registers' clock pins (estimate). "
             "The memories' own clock pins lie inside their power.", ""]
    header = ["Row"]
    for window in windows:
        header += [f"{window['label'].capitalize()}: gates, mW", "buffers, mW", "cells", "clock pins, mW", "total, mW"]
    rows = []
    sums = [0.0] * (5 * len(windows))
    for row in order:
        if not any(row in window["clock_by_row"] or window["clock_pins"].get(row) for window in windows):
            continue
        cells = [row]
        for k, window in enumerate(windows):
            gates, buffers, count = window["clock_by_row"].get(row, [0.0, 0.0, 0])
            pins = window["clock_pins"].get(row, 0.0)
            values = [gates, buffers, count, pins, gates + buffers + pins]
            for j, value in enumerate(values):
                sums[5 * k + j] += value
            cells += [f"{gates:.3f}", f"{buffers:.3f}", str(count), f"{pins:.3f}", f"{gates + buffers + pins:.3f}"]
        rows.append(cells)
    rows.append(["All"] + [str(int(value)) if j % 5 == 2 else f"{value:.3f}" for j, value in enumerate(sums)])
    lines += rst_table(header, rows)
    lines.append("")
    return lines


BUCKETS = ((1, 1), (2, 3), (4, 7), (8, 15), (16, 63), (64, 10 ** 9))


def gate_lines(window):
    gate_rows = window["gate_rows"]
    lines = ["Clock gates in the workload window", "----------------------------------", "",
             "Each clock gate with the registers whose nearest gate it is, by their number: the gates' own "
             "power from the instance table, and the clock-pin power that they keep off those registers (the "
             "clock-pin energy times the toggles of the gate's input clock that the registers do not see). The "
             "clock buffers below a gate are not counted on either side.", ""]
    rows = []
    for low, high in BUCKETS:
        chosen = [row for row in gate_rows if low <= row[2] <= high]
        worse = [row for row in chosen if row[3] > row[4]]
        label = f"{low}" if low == high else (f"{low} to {high}" if high < 10 ** 9 else f"{low} and more")
        rows.append([label, str(len(chosen)), str(sum(row[2] for row in chosen)),
                     f"{sum(row[3] for row in chosen):.3f}", f"{sum(row[4] for row in chosen):.3f}",
                     str(len(worse)), f"{sum(row[3] - row[4] for row in worse):.3f}"])
    rows.append(["All", str(len(gate_rows)), str(sum(row[2] for row in gate_rows)),
                 f"{sum(row[3] for row in gate_rows):.3f}", f"{sum(row[4] for row in gate_rows):.3f}",
                 str(sum(1 for row in gate_rows if row[3] > row[4])),
                 f"{sum(row[3] - row[4] for row in gate_rows if row[3] > row[4]):.3f}"])
    lines += rst_table(["Registers a gate", "Gates", "Registers", "Gates' power, mW", "Kept off, mW",
                        "Gates that cost more than they keep off", "Their excess, mW"], rows)
    lines += ["", "Registers with no clock gate on their clock path, by row:", ""]
    rows = [[row, str(count), f"{window['ungated_mw'][row]:.3f}"]
            for row, count in sorted(window["ungated"].items(), key=lambda item: -item[1])]
    rows.append(["All", str(sum(window["ungated"].values())), f"{sum(window['ungated_mw'].values()):.3f}"])
    lines += rst_table(["Row", "Registers", "Clock pins, mW"], rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--workload", required=True, help="folder of the workload's sign-off power run")
    parser.add_argument("--idle", required=True, help="folder of the idle window's sign-off power run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--run", required=True, help="name of the sign-off run, for the report's header")
    parser.add_argument("--out", required=True, help="reStructuredText report to write")
    args = parser.parse_args()
    try:
        instances = read_netlist(args.netlist)
        libraries = read_libraries(args.workload)
        if [digest(path) for path in read_libraries(args.idle)] != [digest(path) for path in libraries]:
            raise Failure("the two runs read different Liberty files")
        # The pad ring's fillers, corners and bond pads need no Liberty
        cells = read_cells(libraries, {cell for name, (cell, _) in instances.items() if not PAD_RING.match(name)})
        design = Design(instances, cells)
        network = clock_network(design)
        gates = clock_gates(design)
        windows = [split_window(label, folder, design, cells, network, gates)
                   for label, folder in (("workload", args.workload), ("idle", args.idle))]
        text = report(windows, args.run, args.netlist)
    except Failure as error:
        print(f"power split: FAIL, {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    for window in windows:
        figures = window["figures"]
        cells_mw = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
        print(f"power split: {window['label']}: {figures['power_mw']:.3f} mW, standard cells {cells_mw:.3f} mW, "
              f"{window['instances']} instances placed in {len(window['power'])} rows")
    print(f"power split: passed, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
