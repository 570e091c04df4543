#!/usr/bin/env python3
"""Sequential proof of a mutated unit against the original RTL"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORMAL = ROOT / "formal"
ENV = FORMAL / "env"
MODELS = FORMAL / "models"
CELL_MODELS = [MODELS / "kit_cells.v", MODELS / "sram_sp.v"]

DEPTH = 12

# Units taken out of the core, by instance and module. The nets that they
# read from the rest are compared, and the nets that they drive become inputs
# that both designs share. The boxes are memories of these units alone.
CORE_STAGE = "u_core: u_clk_rst, u_fe_decode, u_cal, u_log"
CORE_CUT = {"u_fe_capture": "fe_capture", "u_fe_packet": "fe_packet", "u_fifo": "async_fifo",
            "u_overflow_sync": "sync_ff", "u_col": "col_update", "u_win": "win_stat",
            "u_ccl": "ccl_unit", "u_out": "out_fmt"}
FRONT = "u_core: pixel side, u_fifo, u_fe_decode, u_cal"
LOG_AND_AFTER = {"u_log": "log_unit", "u_col": "col_update", "u_win": "win_stat",
                 "u_ccl": "ccl_unit", "u_out": "out_fmt"}
CUT_BOXES = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# Registers that may differ between the designs, compared only where used
CORE_APART = ["u_core.u_clk_rst.log_enable", "u_core.u_clk_rst.u_log_gate.u_cell.enable_latched",
              "u_core.u_log.entry_even", "u_core.u_log.entry_odd"]
LOG_APART = ["u_log.entry_odd", "u_log.u_log_ram1.u_mem.u_model.dout"]

NO_BEAT_IN_CLEAR = "no log beat in a clear cycle"

# Options of a job:
#   top, env       the unit, or a wrapper around it with assumptions and observations
#   cut            instances that the proof leaves out, under the prefix cut_in
#   clocks         "signals": clocks are inputs like any other, gates and latches act
#                  as cells; "cycles": one step is one edge of the unit's only clock
#   registers      compare every register but those listed in not_compared
#   first_reset    an input held low in the first step
#   kind           "property" for an assertion of one design, proved by PDR
JOBS = {
    "m14": {
        "mutant": "m14", "unit": CORE_STAGE, "top": "bwp_core_env", "env": ENV / "bwp_core_env.sv",
        "cut_in": "u_core.", "cut": CORE_CUT, "clocks": "signals", "first_reset": "rst_n",
        "registers": True, "not_compared": CORE_APART,
        "constraints": "none", "expect": "equal",
    },
    "m14_control": {
        "mutant": "m14_control", "unit": CORE_STAGE, "top": "bwp_core", "cut_in": "", "cut": CORE_CUT,
        "clocks": "signals", "first_reset": "rst_n", "constraints": "none", "expect": "differ",
    },
    "m21": {
        "mutant": "m21", "unit": "u_core.u_log", "top": "log_unit_env", "env": ENV / "log_unit_env.sv",
        "clocks": "cycles", "registers": True, "not_compared": LOG_APART,
        "constraints": NO_BEAT_IN_CLEAR, "expect": "equal",
    },
    "m21_free": {
        "mutant": "m21", "unit": "u_core.u_log", "top": "log_unit", "clocks": "cycles",
        "constraints": "none", "expect": "differ",
    },
    "m21_control": {
        "mutant": "m21_control", "unit": "u_core.u_log", "top": "log_unit_env", "env": ENV / "log_unit_env.sv",
        "clocks": "cycles", "registers": True, "not_compared": LOG_APART,
        "constraints": NO_BEAT_IN_CLEAR, "expect": "differ",
    },
    "m21_env": {
        "kind": "property", "mutant": "original", "unit": FRONT, "top": "core_no_beat_in_clear",
        "env": ENV / "core_no_beat_in_clear.sv", "cut_in": "u_core.", "cut": LOG_AND_AFTER,
        "clocks": "signals", "constraints": "none", "expect": "holds",
    },
    "m21_env_control": {
        "kind": "property", "mutant": "core_ready_early", "unit": FRONT, "top": "core_no_beat_in_clear",
        "env": ENV / "core_no_beat_in_clear.sv", "cut_in": "u_core.", "cut": LOG_AND_AFTER,
        "clocks": "signals", "constraints": "none", "expect": "fails",
    },
}


def module_ports(files, module):
    """Input and output names of a module of the RTL, from its header"""
    for path in files:
        text = Path(path).read_text()
        header = re.search(rf"^module {module}\b.*?^\);", text, re.M | re.S)
        if header:
            ports = re.findall(r"^\s*(input|output)\b[^,\n]*?(\w+)\s*,?\s*(?://.*)?$", header.group(0), re.M)
            return [name for direction, name in ports if direction == "input"], \
                   [name for direction, name in ports if direction == "output"]
    sys.exit(f"proof: FAIL, no module {module} in the RTL")


def design_script(job, files, name):
    """Yosys commands that read one design and stash it flat as module name

    The reader flattens the design, so a unit is cut at the nets of its ports.
    """
    top = job["top"]
    sources = [str(job["env"])] if "env" in job else []
    sources += [str(path) for path in CELL_MODELS] + files
    lines = [f"read_slang --top {top} " + " ".join(sources),
             f"hierarchy -top {top}",
             "proc"]

    # Cut the units out: their outputs become inputs, their inputs outputs
    if job.get("cut"):
        for instance, module in job["cut"].items():
            inputs, outputs = module_ports(files, module)
            prefix = f"{top}/w:{job['cut_in']}{instance}."
            lines.append("expose -input " + " ".join(prefix + port for port in outputs))
            lines.append("expose " + " ".join(prefix + port for port in inputs))
            lines.append(f"setattr -unset keep {prefix}*")
        lines += ["opt_clean", "delete " + " ".join(f"{top}/t:{box}" for box in CUT_BOXES), "opt_clean"]

    lines.append("flatten")

    # Compare the registers that both designs must share, or only the outputs
    if job.get("registers"):
        kept = " ".join(f"{top}/w:{wire} %d" for wire in job["not_compared"])
        lines.append(f"expose -dff {top}/w:* {kept}")
    elif "env" in job:
        lines.append(f"delete -output {top}/w:observed_*")

    # Turn multipliers into boxes, where two designs are compared
    if job.get("kind") != "property":
        lines += [f"read_verilog -lib {MODELS / 'product.v'}",
                  f"techmap -map {MODELS / 'product_map.v'} {top}/t:$mul"]
    lines += ["setundef -undriven -expose",
              f"expose {top}/w:*.u_model.access_*",
              f"rename {top} {name}",
              f"design -stash {name}"]
    return lines


def read_modules(text):
    """Ports of each module of an RTLIL file"""
    modules = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if line.startswith("module "):
            current = {}
            modules[words[1].lstrip("\\")] = current
        elif line == "end":
            current = None
        elif current is not None and words[:1] == ["wire"] and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            direction = "input" if "input" in words else "output"
            current[words[-1].lstrip("\\")] = (direction, width)
    return modules


def cut_products(text):
    """Replace each product box by ports: operands out, product in

    A box is named after its place in the source, since the names must agree
    in both designs and the mutated files sit in another folder.
    Returns the new text and, for each module, the boxes' widths.
    """
    out = []
    products = {}
    added = []
    source = None
    box = None
    port = 0
    for line in text.splitlines():
        words = line.split()
        if line.startswith("module "):
            module = products.setdefault(words[1].lstrip("\\"), {})
            added = []
            port = 0
        if words[:1] == ["wire"] and ("input" in words or "output" in words):
            port = max(port, int(words[words.index("input" if "input" in words else "output") + 1]))
        match = re.match(r'\s*attribute \\src "([^"|]*)', line)
        if match:
            source = match.group(1)
        if words[:2] == ["cell", "\\formal_product"]:
            place = re.match(r".*?([^/:]+)\.s?v:(\d+)\.(\d+)", source or "")
            if not place:
                sys.exit(f"proof: FAIL, no source place for the product box {words[2]}")
            base = "product_{}_{}_{}".format(*place.groups())
            name = f"{base}_{sum(1 for n in module if n.startswith(base + '_')) + 1}"
            box = module.setdefault(name, {})
            # Drop the attributes already written for this cell
            while out and out[-1].lstrip().startswith("attribute "):
                out.pop()
            continue
        if box is not None:
            if words[:1] == ["parameter"]:
                box[words[1].lstrip("\\")] = int(words[2])
            elif words[:1] == ["connect"]:
                box[words[1].lstrip("\\")] = " ".join(words[2:])
            elif words == ["end"]:
                for pin, direction in (("A", "output"), ("B", "output"), ("Y", "input")):
                    port += 1
                    wire = f"\\{name}.{pin}"
                    added.append(f"  wire width {box[pin + '_WIDTH']} {direction} {port} {wire}")
                    if direction == "output":
                        added.append(f"  connect {wire} {box[pin]}")
                    else:
                        added.append(f"  connect {box[pin]} {wire}")
                box = None
            continue
        if line == "end" and added:
            out += added
            added = []
        out.append(line)
    widths = {m: {n: {k: v for k, v in b.items() if k.endswith("_WIDTH")} for n, b in boxes.items()}
              for m, boxes in products.items()}
    return "\n".join(out) + "\n", widths


def flat(name):
    """A port name as an identifier of the proof's top"""
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def proof_top(job, ports, gate_ports, products, gate_products):
    """The top that drives both designs and compares them"""
    if ports != gate_ports or products != gate_products:
        missing = set(ports) ^ set(gate_ports)
        sys.exit(f"proof: FAIL, the designs differ in ports or products: {sorted(missing)[:10]}")
    boxed = {f"{product}.{pin}" for product in products for pin in "ABY"}
    inputs = {n: w for n, (d, w) in ports.items() if d == "input" and n not in boxed}
    outputs = {n: w for n, (d, w) in ports.items() if d == "output" and n not in boxed}
    names = [flat(n) for n in ports]
    if len(set(names)) != len(names):
        sys.exit("proof: FAIL, two ports share an identifier")

    declared = [f"    input logic [{w - 1}:0] in_{flat(n)}" for n, w in inputs.items()]
    for product, widths in products.items():
        for side in ("gold", "gate"):
            declared.append(f"    input logic [{widths['Y_WIDTH'] - 1}:0] {side}_{flat(product)}_Y")
    lines = ["// Proof top: both designs on shared inputs", "", "module proof_top (",
             ",\n".join(declared), ");", ""]

    # Wire both designs
    for side in ("gold", "gate"):
        for n, w in outputs.items():
            lines.append(f"    wire [{w - 1}:0] {side}_{flat(n)};")
        for product, widths in products.items():
            lines.append(f"    wire [{widths['A_WIDTH'] - 1}:0] {side}_{flat(product)}_A;")
            lines.append(f"    wire [{widths['B_WIDTH'] - 1}:0] {side}_{flat(product)}_B;")
    for side in ("gold", "gate"):
        pins = [f"        .\\{n} (in_{flat(n)})" for n in inputs]
        pins += [f"        .\\{n} ({side}_{flat(n)})" for n in outputs]
        for product in products:
            for pin in "ABY":
                pins.append(f"        .\\{product}.{pin} ({side}_{flat(product)}_{pin})")
        lines += ["", f"    {side} u_{side} (", ",\n".join(pins), "    );"]

    # Compare the outputs, and give equal products for equal operands
    lines += ["", "    always @* begin"]
    for n in outputs:
        lines.append(f"        assert (gold_{flat(n)} == gate_{flat(n)});")
    for product in products:
        p = flat(product)
        lines.append(f"        assume (gold_{p}_A != gate_{p}_A || gold_{p}_B != gate_{p}_B"
                     f" || gold_{p}_Y == gate_{p}_Y);")
    lines.append("    end")
    if job.get("first_reset"):
        lines += ["", f"    initial assume (!in_{job['first_reset']});"]
    lines += ["", "endmodule", ""]
    return "\n".join(lines), len(outputs), len(products)


def sby_text(job, script, engine, timeout):
    """The proof's job file for SymbiYosys"""
    # Turn clocks into signals, so that gated clocks and latches act as cells do
    if job["clocks"] == "signals":
        script = script + ["clk2fflogic"]

    # Start from zeros
    script = script + ["setundef -zero -init", "chformal -lower"]
    return "\n".join(["[options]", "mode prove", f"depth {DEPTH}", f"timeout {timeout}", "",
                      "[engines]", engine, "",
                      "[script]", *script, ""])


def miter_script(job, out, gold_files, gate_files):
    """Read both designs, and return the proof's commands on their top"""
    script = design_script(job, gold_files, "gold") + design_script(job, gate_files, "gate")
    script += ["design -copy-from gold -as gold gold",
               "design -copy-from gate -as gate gate",
               f"write_rtlil {out / 'designs_read.il'}"]
    (out / "designs.ys").write_text("\n".join(script) + "\n")
    with open(out / "designs.log", "w") as log:
        read = subprocess.run(["yosys", "-q", "-s", str(out / "designs.ys")], stdout=log,
                              stderr=subprocess.STDOUT)
    if read.returncode != 0:
        print((out / "designs.log").read_text()[-2000:])
        sys.exit("proof: FAIL, the designs could not be read")

    # Cut the products, and write the top that compares the designs
    named, products = cut_products((out / "designs_read.il").read_text())
    (out / "designs.il").write_text(named)
    modules = read_modules(named)
    top_text, compared, boxes = proof_top(job, modules["gold"], modules["gate"],
                                          products["gold"], products["gate"])
    (out / "proof_top.sv").write_text(top_text)
    print(f"proof: compares {compared} outputs, {boxes} products as boxes", flush=True)
    return [f"read_rtlil {out / 'designs.il'}",
            f"read_verilog -formal -sv {out / 'proof_top.sv'}",
            "hierarchy -top proof_top",
            "proc",
            "flatten"]


def verdict(job, out, log_text):
    """Result and depth from the proof's log; anything but a pass or a trace is undecided"""
    status_file = out / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    property_job = job.get("kind") == "property"
    if status == "PASS":
        if property_job:
            return "holds", "unbounded (PDR)"
        steps = re.findall(r"induction: .*Trying induction in step (\d+)", log_text)
        return "equal", f"k-induction, k = {DEPTH - int(steps[-1]) + 1}" if steps else "k-induction"
    if status != "FAIL":
        return "undecided", status.lower()

    # Name the assertion that failed, and tabulate the trace
    steps = re.findall(r"Checking assertions in step (\d+)", log_text)
    failed = re.search(r"Assert failed in \S+: (\S+):(\d+)\.", log_text)
    source = Path(failed.group(1)) if failed else None
    if source and not source.is_absolute():
        source = (out / "proof" / "src" / source).resolve()
    line = source.read_text().splitlines()[int(failed.group(2)) - 1] if source and source.exists() else "?"
    trace = out / "proof" / "engine_0" / "trace.vcd"
    table = subprocess.run([sys.executable, str(FORMAL / "trace_table.py"), str(trace)]
                           + (["--pins"] if property_job else []), capture_output=True, text=True)
    (out / "trace.txt").write_text(f"failed: {line.strip()}\n" + table.stdout + table.stderr)
    if table.returncode != 0:
        return "undecided", "unreadable counterexample"
    return ("fails" if property_job else "differ"), (f"counterexample at step {steps[-1]}" if steps
                                                      else "counterexample")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("job", choices=sorted(JOBS))
    parser.add_argument("--out", required=True, type=Path, help="folder of the job")
    parser.add_argument("--timeout", type=int, default=900, help="seconds, after which the proof fails")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description of the original RTL")
    args = parser.parse_args()
    job = JOBS[args.job]
    out = args.out.resolve()
    start = time.monotonic()

    # Write the mutated RTL
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    design = args.design.resolve()
    subprocess.run([sys.executable, str(FORMAL / "mutate.py"), job["mutant"], "--out", str(out / "rtl"),
                    "--design", str(design)], check=True, stdout=subprocess.DEVNULL)
    gold_files = [str(ROOT / name) for name in json.loads(design.read_text())["files"]]
    gate_files = (out / "rtl" / "files.txt").read_text().split()
    print(f"proof: {args.job}, {job['mutant']} on {job['unit']}, constraints: {job['constraints']}, "
          f"log in {out}", flush=True)

    # Write the proof: one design and its assertion, or both designs compared
    if job.get("kind") == "property":
        script, engine = design_script(job, gate_files, "design")[:-2], "abc pdr"
    else:
        script, engine = miter_script(job, out, gold_files, gate_files), "smtbmc yices"
    (out / "proof.sby").write_text(sby_text(job, script, engine, args.timeout))

    # Run it
    with open(out / "proof.log", "w") as log:
        subprocess.run(["sby", "-f", "proof.sby"], cwd=out, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    result, depth = verdict(job, out, (out / "proof.log").read_text())

    fields = {"job": args.job, "mutant": job["mutant"], "unit": job["unit"],
              "constraints": job["constraints"], "tool": f"sby, {engine}", "expect": job["expect"],
              "result": result, "depth": depth, "seconds": f"{seconds:.0f}"}
    (out / "result.txt").write_text("".join(f"{key}={value}\n" for key, value in fields.items()))

    verdict_text = "as expected" if result == job["expect"] else f"FAIL, expected {job['expect']}"
    print(f"proof: {args.job} {result}, {depth}, {seconds:.0f} s, {verdict_text}", flush=True)
    if (out / "trace.txt").exists():
        print((out / "trace.txt").read_text(), end="")
    sys.exit(0 if result == job["expect"] else 1)


if __name__ == "__main__":
    main()
