#!/usr/bin/env python3
"""Table of a miter's counterexample"""

import argparse
import sys
from pathlib import Path


def read_vcd(path):
    """Values of the miter's own signals at each step

    The trace writer puts step n at time 10 n, and a falling edge of its
    own clock between steps.
    """
    codes = {}
    depth = 0
    changes = {}
    time = 0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var" and depth == 1:
            codes.setdefault(words[3], []).append(words[4])
        elif words[0].startswith("#"):
            time = int(words[0][1:])
        elif words[0][0] in "bB" and len(words) == 2:
            for name in codes.get(words[1], []):
                changes.setdefault(name, {})[time] = words[0][1:]
        elif words[0][0] in "01xz" and not words[0].startswith("$"):
            for name in codes.get(words[0][1:], []):
                changes.setdefault(name, {})[time] = words[0][0]
    times = sorted({t for values in changes.values() for t in values})
    last_time = times[-1] if times else 0
    times = list(range(0, last_time + 1, 10))
    table = {}
    for name, values in changes.items():
        row = []
        last = "x"
        for t in range(0, last_time + 1):
            last = values.get(t, last)
            if t % 10 == 0:
                row.append(last)
        table[name] = row
    return times, table


def show(value):
    """Binary text as hex, or a single bit as is"""
    if len(value) == 1 or any(c in value for c in "xz"):
        return value
    return format(int(value, 2), "x")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--pins", action="store_true",
                        help="a single design: show its top-level signals that leave zero")
    args = parser.parse_args()

    times, table = read_vcd(args.vcd)
    if not times:
        sys.exit(f"trace: FAIL, no values in {args.vcd}")

    # Inputs that leave zero, then the outputs where the two designs part
    moving = [n for n in sorted(table) if any(int(v, 2) if set(v) <= {"0", "1"} else 1 for v in table[n])]
    inputs = moving if args.pins else [n for n in moving if n.startswith("in_")]
    parted = [n[5:] for n in sorted(table) if n.startswith("gold_") and table[n] != table.get("gate_" + n[5:])]
    columns = ["step"] + inputs + [f"gold_{n}" for n in parted] + [f"gate_{n}" for n in parted]
    rows = [[str(i)] + [show(table[c][i]) for c in columns[1:]] for i in range(len(times))]
    name_width = max(len(c) for c in columns)
    value_width = max(len(v) for r in rows for v in r)

    # One line a signal, one column a step
    for k, c in enumerate(columns):
        print(f"{c:>{name_width}} " + " ".join(f"{r[k]:>{value_width}}" for r in rows))


if __name__ == "__main__":
    main()
