#!/usr/bin/env python3
"""Fill the release note with the views' checksums and the sign-off state."""

import argparse
import hashlib
import json
import os
import sys

BEGIN = ".. begin {name} (written by scripts/release_note.py)"
END = ".. end {name}"

# Each view of the hand-off, by its suffix after the design name
VIEWS = [
    ("gds", "Sealed and filled layout"),
    ("lef", "Abstract for placement"),
    ("v", "Netlist of the final layout, without filler cells"),
    ("slow_1p08V_125C.lib", "Timing model, slow corner, maximum RC"),
    ("typ_1p20V_25C.lib", "Timing model, typical corner, nominal RC"),
    ("fast_1p32V_m40C.lib", "Timing model, fast corner, minimum RC"),
    ("spef", "Extraction with the kit's one set of rules (nominal)"),
    ("func.sdc", "Constraints, functional mode"),
    ("shift.sdc", "Constraints, scan shift mode"),
    ("pins.csv", "Pin list"),
    ("spares.csv", "Spare-cell map"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return "\n".join(lines)


def fill(text, name, body):
    begin = BEGIN.format(name=name)
    end = END.format(name=name)
    if begin not in text or end not in text:
        raise ValueError(f"the template has no block '{name}' between '{begin}' and '{end}'")
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    return f"{head}{begin}\n\n{body}\n\n{end}{tail}"


def pending_rows(path):
    """Open sign-off items, one a row of the pending list."""
    rows = []
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows.append((key, reason.strip()))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="hand-off views folder")
    parser.add_argument("--top", default="bwp_chip")
    parser.add_argument("--run", required=True, help="layout run that built the views, such as r05")
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--signoff-run", required=True, help="name of that sign-off run, such as clean2")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the views come from")
    parser.add_argument("--pending", default="signoff/pending", help="open sign-off items")
    parser.add_argument("--template", default="doc/release.rst")
    parser.add_argument("--output", default="doc/release.rst")
    args = parser.parse_args()

    # Hash every view
    body = []
    missing = []
    for suffix, what in VIEWS:
        path = os.path.join(args.views, f"{args.top}.{suffix}")
        if not os.path.exists(path):
            missing.append(path)
            continue
        print(f"release note: hashing {path}")
        size = os.path.getsize(path)
        size_text = f"{size / 1e6:.1f} MB" if size >= 1e6 else f"{size / 1e3:.1f} kB"
        body.append([f"``{os.path.basename(path)}``", what, size_text, f"``{sha256(path)}``"])
    if missing:
        print(f"release note: FAIL, missing views: {', '.join(missing)}")
        return 1
    views_table = list_table(["File", "View", "Size", "SHA-256"], body)

    # Say which run built them and what sign-off said of it
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"release note: FAIL, cannot read {args.report}: {error}")
        return 1
    def_hash = sha256(args.def_file)
    checked = {os.path.basename(path): value for path, value in report.get("inputs", {}).items()}
    gds_hash = sha256(os.path.join(args.views, f"{args.top}.gds"))
    lines = [f"The views were built by ``make views`` from the final database of run {args.run} "
             f"(final DEF SHA-256 ``{def_hash[:16]}``).",
             f"The whole sign-off run {args.signoff_run} (sign-off {report.get('version')}) gave the verdict "
             f"SIGNOFF {report.get('verdict')}{', as a release run' if report.get('release') else ''}."]
    layout_name = os.path.splitext(os.path.basename(args.def_file))[0]
    same_def = checked.get(f"{layout_name}.def") == def_hash
    lines.append("It checked this final DEF." if same_def else
                 "It checked another final DEF, so its verdict does not cover these views.")
    if checked.get(f"{layout_name}.gds") == gds_hash:
        lines.append("It checked this GDS.")
    else:
        lines.append("Its GDS has another checksum than the GDS in the views, so the GDS must be streamed "
                     "once more from the same DEF and checked before it is released.")
    provenance = " ".join(lines)
    print(f"release note: run {args.run}, sign-off verdict {report.get('verdict')}, "
          f"DEF {'matches' if same_def else 'DIFFERS'}")

    # List the open sign-off items
    # Only the rows of the configuration that the report comes from count
    name = report.get("name", "")
    rows = [row for row in pending_rows(args.pending) if not name or row[0].split(":")[0] == name]
    pending = list_table(["Item", "Reason"], [[f"``{key}``", reason] for key, reason in rows]) if rows else \
        "The sign-off pending list is empty."

    # Fill the template
    try:
        text = open(args.template).read()
        for name, block in (("views", views_table), ("provenance", provenance), ("pending", pending)):
            text = fill(text, name, block)
    except (OSError, ValueError) as error:
        print(f"release note: FAIL, {error}")
        return 1
    with open(args.output, "w") as out:
        out.write(text)
    print(f"release note: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
