#!/usr/bin/env python3
"""Clock-pin slew against the SDC's clock-path transition limit."""

import argparse
import glob
import os
import re
import subprocess
import sys


def commands(path):
    """Each command of a Tcl file with its first line, comments and continuations removed."""
    found = []
    start, pending = None, ""
    for number, line in enumerate(open(path), 1):
        if not pending and line.lstrip().startswith("#"):
            continue
        if start is None:
            start = number
        pending += line.rstrip("\n")
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        for command in pending.split(";"):
            if command.strip() and not command.lstrip().startswith("#"):
                found.append((start, command.strip()))
        start, pending = None, ""
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--sdc", nargs="+", default=sorted(glob.glob("constraints/*.sdc")), help="constraints by mode")
    parser.add_argument("--spef", help="extracted parasitics; without them the placement estimate serves")
    args = parser.parse_args()

    if not args.sdc:
        print("clock slew: FAIL, no SDC file to read")
        return 1

    # Find the clock-path transition limits
    limits = []
    for path in args.sdc:
        lines = commands(path)
        transitions = [(number, text) for number, text in lines if re.match(r"set_max_transition\b", text)]
        print(f"clock slew: {path}: {len(lines)} commands, {len(transitions)} set_max_transition")
        for number, text in transitions:
            if "-clock_path" not in text.split():
                continue
            value = [word for word in text.split()[1:] if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
            if not value:
                print(f"clock slew: FAIL, {path}:{number} sets a clock-path limit with no value that this script reads: {text}")
                return 1
            limits.append((path, number, float(value[0])))

    if not limits:
        print("clock slew: passed, no SDC sets set_max_transition -clock_path, so no clock-pin slew limit applies")
        return 0

    # Measure each mode that sets one
    failed = False
    for path, number, limit in limits:
        print(f"clock slew: {path}:{number} limits clock pins to {limit:g} ns; timing {args.def_file}")
        environment = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SDC=path, CHECK_LIMIT=str(limit),
                           CHECK_SPEF=args.spef or "")
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/clock_slew.tcl"],
                                env=environment, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if line.startswith("clock slew:"):
                print(line)
        if result.returncode != 0:
            if "clock slew:" not in result.stdout:
                print(result.stdout[-2000:] + result.stderr[-2000:])
            failed = True
    if failed:
        print("clock slew: FAIL, clock pins over the SDC's clock-path limit")
        return 1
    print("clock slew: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
