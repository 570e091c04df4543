#!/usr/bin/env python3
"""Share of flip-flops behind clock gates."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from design_files import layout_lefs, read_lef, read_netlist

LEAST_SHARE = 90.0
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate)")
TIE_HIGH = re.compile(r"sg13g2_tiehi")
SPARE = re.compile(r"^spare_\d+_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's settings")
    args = parser.parse_args()

    print(f"clock gating: reading {args.netlist}")
    masters = read_lef(layout_lefs(args.config))
    netlist = read_netlist(args.netlist)

    # Find each net's driver
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        directions = masters[master].pins if master in masters else {}
        for pin, net in pins.items():
            if directions.get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    def always_open(gate):
        enable = netlist.net(gate, "GATE")
        if enable in ("1'b1", "1'h1"):
            return True
        driver = drivers.get(enable)
        return driver is not None and TIE_HIGH.match(netlist.instances[driver[0]][0]) is not None

    # Trace a clock net back to a gate or to where the clock enters
    origin = {}

    def trace(net):
        path = []
        found = None
        for _ in range(200):
            if net in origin:
                found = origin[net]
                break
            path.append(net)
            if net in netlist.ports:
                found = ("root", f"port {net}")
                break
            if net not in drivers:
                found = ("root", f"undriven net {net}")
                break
            cell, _ = drivers[net]
            master = netlist.instances[cell][0]
            if CLOCK_GATE.match(master) and not always_open(cell):
                found = ("gated", cell)
                break
            if CLOCK_GATE.match(master):
                net = netlist.net(cell, "CLK")
            elif PASSING.match(master):
                net = netlist.net(cell, "A")
            else:
                found = ("root", f"{master} {cell}")
                break
        else:
            found = ("root", f"a loop through {net}")
        for step in path:
            origin[step] = found
        return found

    # Count the design's flops, unused spare flops aside
    # A spare flop that an ECO has connected holds state and counts.
    def drives_logic(name):
        pins = netlist.instances[name][1]
        nets = [pins[pin] for pin in ("Q", "Q_N") if pins.get(pin)]
        return any(load[0] != name for net in nets for load in netlist.loads.get(net, []))

    flops = [name for name, (master, pins) in netlist.instances.items() if FLOP.match(master)]
    spares = [name for name in flops if SPARE.match(name) and not drives_logic(name)]
    used = [name for name in flops if SPARE.match(name) and drives_logic(name)]
    flops = [name for name in flops if name not in set(spares)]
    if spares:
        print(f"clock gating: {len(spares)} unused spare flip-flops hold no state and are left out")
    if used:
        print(f"clock gating: {len(used)} spare flip-flops in use count as the design's: {', '.join(used)}")
    if not flops:
        print("clock gating: FAIL, the netlist has no flip-flops")
        return 1
    print(f"clock gating: tracing the clock pins of {len(flops)} flip-flops")

    gates = Counter()
    ungated = defaultdict(list)
    for flop in flops:
        kind, where = trace(netlist.net(flop, "CLK"))
        if kind == "gated":
            gates[where] += 1
        else:
            ungated[where].append(flop)

    gated = sum(gates.values())
    share = 100.0 * gated / len(flops)
    print(f"clock gating: {gated} flip-flops behind {len(gates)} clock gates")
    for where, names in sorted(ungated.items(), key=lambda item: -len(item[1])):
        print(f"clock gating: {len(names)} ungated from {where}, such as {names[0]}")

    message = f"{share:.1f}% of {len(flops)} flip-flops behind clock gates, at least {LEAST_SHARE:.0f}%"
    if share < LEAST_SHARE:
        print(f"clock gating: FAIL, {message}")
        return 1
    print(f"clock gating: passed, {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
