#!/usr/bin/env python3
"""Design description of an ECO's patched copy of the sources."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the frozen release's design.json")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the repository's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]

    # Point every source at the copy
    def moved(path):
        copy = os.path.join(args.root, path)
        if not os.path.exists(copy):
            sys.exit(f"eco design: the copy has no {copy}")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # Give each bench run the copy's cases
    # The bench looks for its cases under tests/cases of the folder it runs
    # in, which is the repository's root, so each run names the copy's.
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco design: {args.output} names {len(design['files'])} sources and {len(bench['plusargs'])} bench runs in {args.root}")


if __name__ == "__main__":
    sys.exit(main())
