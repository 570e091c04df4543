#!/usr/bin/env python3
"""Table of a difference that eqcheck wrote as waves"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--ports", required=True, help="the reference's ports, separated by commas")
    parser.add_argument("--point", help="the point that the checker found to differ")
    args = parser.parse_args()

    # Read the golden and candidate scopes
    codes = {}
    scope = None
    values = {}
    time = 0
    times = []
    for line in Path(args.vcd).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope = words[2]
        elif words[0] == "$var":
            codes.setdefault(words[3], []).append((scope, words[4]))
        elif words[0].startswith("#"):
            time = int(words[0][1:])
            times.append(time)
        elif words[0][0] in "bB" and len(words) == 2:
            for name in codes.get(words[1], []):
                values.setdefault(name, {})[time] = words[0][1:]
        elif words[0][0] in "01xz" and not words[0].startswith("$"):
            for name in codes.get(words[0][1:], []):
                values.setdefault(name, {})[time] = words[0][0]
    if not times:
        sys.exit(f"trace: FAIL, no values in {args.vcd}")

    def row(name):
        last = "x"
        out = []
        for t in times:
            last = values.get(name, {}).get(t, last)
            out.append(last)
        return out

    # The reference's ports, then the points where the candidate parts from it
    ports = args.ports.split(",")
    nets = {n for v in codes.values() for s, n in v if s == "golden"}
    shown = [("golden", n) for n in sorted(nets) if n in ports or re.sub(r"\[\d+\]$", "", n) in ports]
    points = [n for n in sorted(nets) if n in ports or n == args.point]
    shown += [("golden", n) for n in points if ("golden", n) not in shown]
    shown += [("candidate", n) for n in points if row(("candidate", n)) != row(("golden", n))
              and ("candidate", n) in values]
    width = max(len(f"{s} {n}") for s, n in shown)
    print(f"{'tick':>{width}} " + " ".join(f"{t:>2}" for t in times))
    for s, n in shown:
        print(f"{s + ' ' + n:>{width}} " + " ".join(f"{v:>2}" for v in row((s, n))))


if __name__ == "__main__":
    main()
