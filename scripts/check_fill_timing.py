#!/usr/bin/env python3
"""Timing after metal fill."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SLACK = re.compile(r"^(setup|hold)\s+WNS (-?\d+\.\d+) ns, TNS (-?\d+\.\d+) ns$")


# Read the worst setup and hold slack of one report
def read_slack(path, stage, corner, mode):
    if not path.is_file():
        raise ValueError(f"there is no report {path}")
    lines = path.read_text().splitlines()
    title = f"Timing of {stage} at the {corner} corner, mode {mode}"
    if not lines or lines[0] != title:
        raise ValueError(f"{path} does not begin with '{title}'")
    slack = {}
    for line in lines[1:6]:
        found = SLACK.match(line.strip())
        if found:
            slack[found.group(1)] = float(found.group(2))
    if set(slack) != {"setup", "hold"}:
        raise ValueError(f"{path} has no setup and hold summary lines")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the timing reports")
    parser.add_argument("--stage", default="final", help="stage timed without and with the fill")
    args = parser.parse_args()

    folder = Path(args.reports)
    stage = args.stage
    print(f"fill timing: reading the {stage} and {stage}_fill reports in {folder}")
    failed = []
    for corner in CORNERS:
        for mode in MODES:
            try:
                before = read_slack(folder / f"{stage}_{corner}_{mode}.rpt", stage, corner, mode)
                after = read_slack(folder / f"{stage}_fill_{corner}_{mode}.rpt", f"{stage}_fill", corner, mode)
            except ValueError as error:
                print(f"fill timing: FAIL, {error}")
                return 1
            for check in ("setup", "hold"):
                change = after[check] - before[check]
                print(f"fill timing: {mode} {corner} {check} WNS {after[check]:+.3f} ns with fill, "
                      f"{before[check]:+.3f} ns without ({change:+.3f})")
                if after[check] < 0:
                    failed.append(f"{mode} {corner} {check} {after[check]:+.3f} ns")
    if failed:
        print(f"fill timing: FAIL, negative slack with the metal fill: {', '.join(failed)}")
        return 1
    print("fill timing: passed, no negative setup or hold slack with the metal fill in either mode at slow and fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
