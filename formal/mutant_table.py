#!/usr/bin/env python3
"""Result table of the mutant proofs"""

import argparse
import sys
from pathlib import Path

COLUMNS = ["job", "mutant", "unit", "constraints", "tool", "result", "expect", "depth", "seconds"]


def read_result(folder):
    """The fields of a job's result.txt, or None where there is none"""
    path = folder / "result.txt"
    if not path.exists():
        return None
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("=")
        fields[key] = value
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="one folder a job")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    failed = []
    for folder in args.folders:
        fields = read_result(folder)
        if fields is None or any(key not in fields for key in COLUMNS):
            fields = {key: "" for key in COLUMNS} | {"job": folder.name, "result": "no result"}
        rows.append(fields)

        # A job passes only when it is decided and as expected
        if fields["result"] not in ("equal", "differ", "holds", "fails") or fields["result"] != fields["expect"]:
            failed.append(fields["job"])

    widths = {key: max(len(key), *(len(row[key]) for row in rows)) for key in COLUMNS}
    lines = ["  ".join(f"{key:<{widths[key]}}" for key in COLUMNS),
             "  ".join("-" * widths[key] for key in COLUMNS)]
    lines += ["  ".join(f"{row[key]:<{widths[key]}}" for key in COLUMNS) for row in rows]
    total = sum(int(row["seconds"]) for row in rows if row["seconds"].isdigit())
    lines.append(f"total {total} s")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"mutants: {len(rows) - len(failed)} passed, {len(failed)} failed"
          + (f" ({', '.join(failed)})" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
