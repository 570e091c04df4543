#!/usr/bin/env python3
"""Mutated RTL for the mutant proofs"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each edit names a file, a text that must occur exactly once, and its
# replacement. The numbers are those of the sign-off command's mutants.
MUTANTS = {
    "m10": {
        "change": "pad_scan_en stuck at 1 at pin pad of u_pad_scan_en",
        "edits": [("rtl/bwp_chip.sv",
                   "u_pad_scan_en (.pad(pad_scan_en),",
                   "u_pad_scan_en (.pad(1'b1),")],
    },
    "m14": {
        "change": "u_core.u_clk_rst.enable_log stuck at 1",
        "edits": [("rtl/bwp_core.sv",
                   "        .enable_log (enable_log),\n",
                   "        .enable_log (1'b1),\n")],
    },
    "m14_control": {
        "change": "u_core.u_clk_rst.enable_log stuck at 0",
        "edits": [("rtl/bwp_core.sv",
                   "        .enable_log (enable_log),\n",
                   "        .enable_log (1'b0),\n")],
    },
    "m20": {
        "change": "test_mode stuck at 0 at pin A of u_test_enable_gate",
        "edits": [("rtl/clk_rst.sv",
                   "        .A (test_mode),\n",
                   "        .A (1'b0),\n")],
    },
    "m17": {
        "change": "scan_en stuck at 1 at pin B of u_test_enable_gate",
        "edits": [("rtl/clk_rst.sv",
                   "        .B (scan_en),\n",
                   "        .B (1'b1),\n")],
    },
    # Only u_log_ram1 changes, so it gets a copy of the wrapper of its own.
    "m21": {
        "change": "A_REN of u_log_ram1 tied to 1",
        "edits": [("rtl/log_unit.sv",
                   "    sram_sp_256x32 u_log_ram1 (",
                   "    sram_sp_256x32_read_always u_log_ram1 ("),
                  ("rtl/sram_sp_256x32.sv",
                   "module sram_sp_256x32 (",
                   "module sram_sp_256x32_read_always ("),
                  ("rtl/sram_sp_256x32.sv",
                   "        .A_REN       (~write),\n",
                   "        .A_REN       (1'b1),\n")],
        "new_files": {"rtl/sram_sp_256x32.sv": "rtl/sram_sp_256x32_read_always.sv"},
    },
    # A decoder that lets pixel words in before the memory clear ends
    "core_ready_early": {
        "change": "core_ready of u_fe_decode tied to 1",
        "edits": [("rtl/fe_decode.sv",
                   "    assign core_ready = clear_done;\n",
                   "    assign core_ready = 1'b1;\n")],
    },
    "original": {
        "change": "none",
        "edits": [],
    },
    "m21_control": {
        "change": "bit 0 of the read data of u_log_ram1 inverted where entry_odd takes it",
        "edits": [("rtl/log_unit.sv",
                   "            entry_odd  <= ram_read_data_odd;\n",
                   "            entry_odd  <= ram_read_data_odd ^ 32'd1;\n")],
    },
}


def locate(name, files):
    """The design's file that an edit names, such as rtl/bwp_chip.sv in a patched copy"""
    found = [path for path in files if path == name or path.endswith("/" + name)]
    if len(found) != 1:
        sys.exit(f"mutate: FAIL, {name} matches {len(found)} files of the design")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, type=Path,
                        help="folder for the mutated files and files.txt")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description whose files are mutated")
    args = parser.parse_args()
    args.out = args.out.resolve()

    mutant = MUTANTS[args.mutant]
    files = json.loads(args.design.read_text())["files"]
    new_files = mutant.get("new_files", {})
    edited = {locate(name, files): name for name, _, _ in mutant["edits"]}

    # Apply the edits, each to the text that the last edit of the same file left
    texts = {}
    for name, old, new in mutant["edits"]:
        target = new_files.get(name, name)
        text = texts.get(target, (ROOT / locate(name, files)).read_text())
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: FAIL, {old.strip()!r} occurs {count} times in {name}")
        texts[target] = text.replace(old, new)

    # Write the changed files and the list that replaces design.json's
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        path = args.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"mutate: {args.mutant} writes {path}")

    listed = []
    for path in files:
        name = edited.get(path)
        if name in new_files:
            listed.append(str(args.out / new_files[name]))
        listed.append(str(args.out / name) if name in texts else str(ROOT / path))
    (args.out / "files.txt").write_text("\n".join(listed) + "\n")
    print(f"mutate: {args.mutant}, {mutant['change']}")


if __name__ == "__main__":
    main()
