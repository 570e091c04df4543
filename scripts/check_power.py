#!/usr/bin/env python3
"""Workload and idle power against the power targets.

Reads the power check's figures from two sign-off reports, one over the
workload's window and one over the idle gap, and judges each target. A
target that a row of the pending file names (key own-power:ITEM) is open, not
failed; a pending row for a target that is met fails the check, as the
sign-off command does with its own rows.
"""

import argparse
import json
import re
import sys
import tomllib

CHECK = "own-power"
# Standard-cell power is the total less the macros' and the pads'.
# Bounds: None for a target that this check does not judge.
# Release 1.3's power targets, measured on the workload at the typical
# corner as release 1.2 was (run r13: 54.388 mW in standard cells, 49.734
# in the memories, 4.596 in the pads, 108.718 in all; idle 4.004):
# standard cells 16% below 1.2's, memories and pads not above 1.2's (to the
# next microwatt), the total at most 100 mW, and idle standard-cell power
# not above 1.2's 4.00 mW and at most 15% of the workload's.
CELL_POWER_MW = 45.6          # workload standard-cell power, mW
TOTAL_POWER_MW = 100.0        # workload power_mw, mW
MACRO_POWER_MW = 49.735       # workload macro_power_mw, mW
PAD_POWER_MW = 4.596          # workload pad_power_mw, mW
IDLE_CELL_POWER_MW = 4.00     # idle standard-cell power, mW
IDLE_SHARE_PCT = 15.0         # idle standard-cell power over the workload's, %


def power_figures(path, label):
    """The power check's figures from a sign-off report, or the reason there are none."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"{label}: no readable report {path} ({error})"
    check = report.get("checks", {}).get("power")
    if not check:
        return None, f"{label}: {path} has no power check"
    if check.get("status") != "pass":
        items = "; ".join(f"{item['name']}: {item['text']}" for item in check.get("items", []) if item.get("status") != "pass")
        return None, f"{label}: the power check is {check.get('status')} in {path}: {items}"
    figures = {name: value["value"] for name, value in check.get("figures", {}).items()}
    missing = [name for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns") if name not in figures]
    if missing:
        return None, f"{label}: {path} lacks {', '.join(missing)}"
    return figures, None


def pending_rows(path):
    """This check's rows of the pending file: item to reason."""
    rows = {}
    for number, line in enumerate(open(path), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.startswith(f"{CHECK}:"):
            item = key[len(CHECK) + 1:]
            if not re.fullmatch(r"[a-z_]+", item) or not reason.strip():
                raise ValueError(f"{path}:{number}: a row of {CHECK} needs an item and a reason: {line[:80]}")
            rows[item] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workload", help="report.json of the chip configuration's power run")
    parser.add_argument("idle", help="report.json of the idle configuration's power run")
    parser.add_argument("--configs", nargs=2, default=["signoff/bwp_chip.toml", "signoff/bwp_chip_idle.toml"],
                        help="the two configurations, which may differ only in [power]")
    parser.add_argument("--pending", default="signoff/pending", help="the open items of the sign-off")
    args = parser.parse_args()

    # Hold both runs to one design
    first, second = (tomllib.load(open(path, "rb")) for path in args.configs)
    differ = sorted(key for key in set(first) | set(second)
                    if key not in ("power", "name") and first.get(key) != second.get(key))
    if differ:
        print(f"power: FAIL, {args.configs[1]} differs from {args.configs[0]} in {', '.join(differ)}")
        return 1
    print(f"power: {args.configs[1]} equals {args.configs[0]} but for [power]: {second.get('power')}")
    try:
        pending = pending_rows(args.pending)
    except (OSError, ValueError) as error:
        print(f"power: FAIL, {error}")
        return 1

    results = {}
    for label, path in (("workload", args.workload), ("idle", args.idle)):
        figures, problem = power_figures(path, label)
        if problem:
            print(f"power: FAIL, {problem}")
            return 1
        cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
        results[label] = dict(figures, cell_power_mw=cells)
        print(f"power: {label}: {figures['power_mw']:.3f} mW in all, macros {figures['macro_power_mw']:.3f}, "
              f"pads {figures['pad_power_mw']:.3f}, standard cells {cells:.3f} mW"
              f" over {figures['workload_ns']:.0f} ns")
    workload, idle = results["workload"], results["idle"]
    if workload["cell_power_mw"] <= 0.0:
        print("power: FAIL, the workload's standard-cell power is not positive")
        return 1
    share = 100.0 * idle["cell_power_mw"] / workload["cell_power_mw"]

    targets = [
        ("cell_power_mw", "workload standard-cell power", workload["cell_power_mw"], CELL_POWER_MW, "mW"),
        ("power_mw", "workload power", workload["power_mw"], TOTAL_POWER_MW, "mW"),
        ("macro_power_mw", "workload memory power", workload["macro_power_mw"], MACRO_POWER_MW, "mW"),
        ("pad_power_mw", "workload pad power", workload["pad_power_mw"], PAD_POWER_MW, "mW"),
        ("idle_cell_power_mw", "idle standard-cell power", idle["cell_power_mw"], IDLE_CELL_POWER_MW, "mW"),
        ("idle_share_pct", "idle standard-cell power over the workload's", share, IDLE_SHARE_PCT, "%"),
    ]
    failed, opened = [], []
    for item, text, value, bound, unit in targets:
        if bound is None:
            if item in pending:
                print(f"power: FAIL {item}: a pending row for a target that this check does not judge")
                failed.append(item)
            continue
        met = value <= bound
        line = f"{item}: {text} {value:.3f} {unit}, at most {bound:g} {unit}"
        if met and item in pending:
            print(f"power: FAIL {line}; met, so its pending row must go")
            failed.append(item)
        elif met:
            print(f"power: pass {line}")
        elif item in pending:
            print(f"power: OPEN {line}; pending: {pending[item]}")
            opened.append(item)
        else:
            print(f"power: FAIL {line}")
            failed.append(item)
    for item in sorted(set(pending) - {target[0] for target in targets}):
        print(f"power: FAIL {item}: a pending row for no target of this check")
        failed.append(item)
    if failed:
        print(f"power: FAIL, {len(failed)} failed: {', '.join(failed)}" + (f"; open: {', '.join(opened)}" if opened else ""))
        return 1
    if opened:
        print(f"power: passed with open items (pending): {', '.join(opened)}")
        return 0
    print("power: passed, every target that it judges met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
