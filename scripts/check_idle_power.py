#!/usr/bin/env python3
"""Idle standard-cell power against the workload's."""

import argparse
import json
import sys
import tomllib

# Standard-cell power is the total less the macros' and the pads'.
LIMIT_PCT = 15.0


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
    missing = [name for name in ("power_mw", "macro_power_mw", "pad_power_mw") if name not in figures]
    if missing:
        return None, f"{label}: {path} lacks {', '.join(missing)}"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workload", help="report.json of the chip configuration's power run")
    parser.add_argument("idle", help="report.json of the idle configuration's power run")
    parser.add_argument("--configs", nargs=2, default=["signoff/bwp_chip.toml", "signoff/bwp_chip_idle.toml"],
                        help="the two configurations, which may differ only in [power]")
    args = parser.parse_args()

    # Hold both runs to one design
    first, second = (tomllib.load(open(path, "rb")) for path in args.configs)
    differ = sorted(key for key in set(first) | set(second)
                    if key not in ("power", "name") and first.get(key) != second.get(key))
    if differ:
        print(f"idle power: FAIL, {args.configs[1]} differs from {args.configs[0]} in {', '.join(differ)}")
        return 1
    print(f"idle power: {args.configs[1]} equals {args.configs[0]} but for [power]: {second.get('power')}")

    results = {}
    for label, path in (("workload", args.workload), ("idle", args.idle)):
        figures, problem = power_figures(path, label)
        if problem:
            print(f"idle power: FAIL, {problem}")
            return 1
        cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
        results[label] = cells
        print(f"idle power: {label}: {figures['power_mw']:.3f} mW in all, macros {figures['macro_power_mw']:.3f}, "
              f"pads {figures['pad_power_mw']:.3f}, standard cells {cells:.3f} mW"
              f" over {figures.get('workload_ns', 0.0):.0f} ns")

    if results["workload"] <= 0.0:
        print("idle power: FAIL, the workload's standard-cell power is not positive")
        return 1
    share = 100.0 * results["idle"] / results["workload"]
    message = f"idle standard-cell power is {share:.1f}% of the workload's, at most {LIMIT_PCT:.0f}%"
    if share > LIMIT_PCT:
        print(f"idle power: FAIL, {message}")
        return 1
    print(f"idle power: passed, {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
