#!/usr/bin/env python3
"""Read-back of the hand-off views against a sign-off report."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from design_files import flow_settings

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]

# Flat timing reads the same netlist, SPEF, SDC and libraries as sign-off,
# so it must agree to within rounding. A timing model may be pessimistic at
# its pins, never optimistic: it cannot remove the clock reconvergence
# pessimism of the tree branch that the port flops share with the out_clk
# divider, which the derates make about a tenth of that branch's latency.
FLAT_TOLERANCE_NS = 0.005
MODEL_PESSIMISM_NS = 0.4
MODEL_OPTIMISM_NS = 0.01


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


def run(name, command, script, work):
    """Run one tool session and return the lines that it marked for this script."""
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as out:
        out.write(script)
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as out:
        status = subprocess.run(command + [path], stdout=out, stderr=subprocess.STDOUT, cwd=os.getcwd()).returncode
    lines = [line.split(None, 1)[1].strip() for line in open(log) if line.startswith("readback ")]
    finished = any(line == "done" for line in lines)
    return name, status, finished, lines, log


def scaled_spef(nominal, factor, path):
    """Copy of a nominal SPEF with its capacitance unit scaled."""
    if factor == 1.0:
        return nominal
    if os.path.exists(path) and os.path.getmtime(path) >= os.path.getmtime(nominal):
        return path
    found = False
    with open(nominal) as source, open(path, "w") as out:
        for line in source:
            if not found and line.strip() == "*C_UNIT 1 PF":
                line = f"*C_UNIT {factor:g} PF\n"
                found = True
            out.write(line)
    if not found:
        raise ValueError(f"no '*C_UNIT 1 PF' line in {nominal}")
    return path


def signoff_libraries(report, corner):
    """Liberty files that the sign-off run read at a corner, from its timing script."""
    path = os.path.join(os.path.dirname(report), "timing", "func", corner, "sta.tcl")
    with open(path) as source:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", source.read(), re.M)
    if not match:
        raise ValueError(f"no library list in {path}")
    return re.findall(r'"([^"]+)"', match.group(1))


def sdc_ports(path):
    """Clock ports and ports held by case analysis in an SDC."""
    text = open(path).read()
    clocks = set(re.findall(r"create_(?:generated_)?clock\b[^\n]*\[get_ports (\S+?)\]", text))
    held = set(re.findall(r"set_case_analysis \S+ \[get_ports (\S+?)\]", text))
    return clocks, held


def netlist_ports(path):
    """Ports of the top module, in declaration order, with their ranges."""
    ports = []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*wire\b", line) and ports:
                break
    return ports


PORT_REPORT = """
proc port_slack {port} {
    set max [get_property $port slack_max]
    set min [get_property $port slack_min]
    puts "readback port [get_full_name $port] $max $min"
}
foreach port [all_outputs] { port_slack $port }
foreach port [all_inputs] { port_slack $port }
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views", help="hand-off views folder")
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--work", default="build/release/views_check", help="folder for scripts and logs")
    parser.add_argument("--config", default="flow/config.tcl", help="the flow's settings")
    parser.add_argument("--pnr", required=True, help="layout tool command")
    parser.add_argument("--sta", default="sta", help="timing analysis")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    settings = flow_settings(["tech_lef", "cell_lef", "io_lef", "bondpad_lef", "sram_lefs", "top",
                              "slow_libs", "typ_libs", "fast_libs", "corner_capacitance(slow)",
                              "corner_capacitance(fast)"], args.config)
    top = settings["top"]
    lefs = [settings["tech_lef"], settings["cell_lef"], settings["io_lef"], settings["bondpad_lef"]] + settings["sram_lefs"].split()
    views = {name: os.path.join(args.views, f"{top}.{name}") for name in
             ["lef", "v", "spef", "func.sdc", "shift.sdc"] + [f"{corner}.lib" for corner in CORNERS.values()]}
    missing = [path for path in views.values() if not os.path.exists(path)]
    if missing:
        print(f"views check: FAIL, missing views: {', '.join(missing)}")
        return 1
    try:
        report = json.load(open(args.report))
        figures = report["figures"]
        slack_items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError) as error:
        print(f"views check: FAIL, cannot read the sign-off report {args.report}: {error}")
        return 1
    print(f"views check: views in {args.views}, sign-off report {args.report} (verdict {report.get('verdict')})")
    factors = {"slow": float(settings["corner_capacitance(slow)"]), "typ": 1.0,
               "fast": float(settings["corner_capacitance(fast)"])}
    ports = netlist_ports(views["v"])
    print(f"views check: the netlist declares {len(ports)} ports")

    # Read the netlist and the abstract in the placer
    sessions = []
    script = "set_thread_count 4\n" + "".join(f"read_lef {{{lef}}}\n" for lef in lefs) + f"""
read_verilog {{{views['v']}}}
link_design {top}
set block [ord::get_db_block]
puts "readback instances [llength [$block getInsts]]"
foreach bterm [$block getBTerms] {{
    puts "readback port [$bterm getName] [string tolower [$bterm getIoType]]"
}}
puts "readback done"
"""
    sessions.append(("placer_netlist", [args.pnr, "-exit"], script))
    script = "set_thread_count 4\n" + f"""read_lef {{{settings['tech_lef']}}}
read_lef {{{views['lef']}}}
set master ""
foreach lib [[ord::get_db] getLibs] {{
    set found [$lib findMaster {top}]
    if {{$found ne "NULL" && $found ne ""}} {{
        set master $found
    }}
}}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "readback size [expr {{[$master getWidth] / double($dbu)}}] [expr {{[$master getHeight] / double($dbu)}}] [$master getType]"
foreach mterm [$master getMTerms] {{
    set layers {{}}
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            lappend layers [[$box getTechLayer] getName]
        }}
    }}
    puts "readback pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]] [lsort -unique $layers]"
}}
puts "readback done"
"""
    sessions.append(("placer_abstract", [args.pnr, "-exit"], script))

    # Time the netlist with each corner's SPEF in each mode
    # Use the Liberty files that sign-off read, which for the standard cells
    # are the flow platform's copies, not the kit's files that the layout and
    # the timing models use. Read the SPEF after the SDC, since the timer
    # keeps a net's reduced model from before a later set_load.
    for corner, name in CORNERS.items():
        spef = scaled_spef(views["spef"], factors[corner], os.path.join(args.work, f"{top}.{name}.spef"))
        try:
            libraries = signoff_libraries(args.report, name)
        except (OSError, ValueError) as error:
            print(f"views check: FAIL, cannot find the sign-off run's libraries: {error}")
            return 1
        for mode in MODES:
            script = "".join(f"read_liberty {{{lib}}}\n" for lib in libraries) + f"""
read_verilog {{{views['v']}}}
link_design {top}
set ::clock_tree_built 1
read_sdc {{{views[mode + '.sdc']}}}
read_spef {{{spef}}}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation
puts "readback worst [worst_slack -max] [worst_slack -min]"
""" + PORT_REPORT + "puts \"readback done\"\nexit\n"
            sessions.append((f"flat_{mode}_{corner}", [args.sta, "-no_init", "-no_splash", "-exit"], script))

    # Time the Liberty models at the pins, in a board netlist of one chip
    board = os.path.join(args.work, "board.v")
    with open(board, "w") as out:
        out.write("module board (" + ", ".join(name for _, _, name in ports) + ");\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  {top} u_chip (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");\n")
        out.write("endmodule\n")
    for corner, name in CORNERS.items():
        cells = [lib for lib in settings[f"{corner}_libs"].split() if "sg13g2_stdcell" in lib]
        script = "".join(f"read_liberty {{{lib}}}\n" for lib in cells + [views[f"{name}.lib"]]) + f"""
read_verilog {{{board}}}
link_design board
set ::clock_tree_built 1
read_sdc {{{views['func.sdc']}}}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
puts "readback worst [worst_slack -max] [worst_slack -min]"
""" + PORT_REPORT + "puts \"readback done\"\nexit\n"
        sessions.append((f"model_{corner}", [args.sta, "-no_init", "-no_splash", "-exit"], script))

    # Run every session
    print(f"views check: {len(sessions)} sessions, {args.jobs} at once, logs in {args.work}")
    results = {}
    with ThreadPoolExecutor(args.jobs) as pool:
        for name, status, finished, lines, log in pool.map(lambda session: run(*session, args.work), sessions):
            print(f"views check: {name} {'finished' if finished else 'FAILED'} (exit {status}), log {log}")
            results[name] = (finished, lines)
    failures = [name for name, (finished, _) in results.items() if not finished]
    if failures:
        print(f"views check: FAIL, {len(failures)} sessions did not finish: {', '.join(failures)}")
        return 1
    problems = []

    # Compare the netlist's ports with the abstract's pins
    finished, lines = results["placer_netlist"]
    netlist_names = {line.split()[1]: line.split()[2] for line in lines if line.startswith("port ")}
    instances = next((line.split()[1] for line in lines if line.startswith("instances ")), "?")
    finished, lines = results["placer_abstract"]
    pins = {line.split()[1]: line.split()[2:] for line in lines if line.startswith("pin ")}
    size = next((line.split()[1:] for line in lines if line.startswith("size ")), ["?", "?", "?"])
    signal_pins = {name: fields for name, fields in pins.items() if fields[1] == "signal"}
    supply_pins = sorted(name for name, fields in pins.items() if fields[1] in ("power", "ground"))
    print(f"views check: placer read the netlist, {instances} instances and {len(netlist_names)} ports")
    print(f"views check: placer read the abstract, {size[0]} x {size[1]} um, class {size[2]}, "
          f"{len(signal_pins)} signal pins and the supply pins {', '.join(supply_pins)}")
    for name in sorted(set(netlist_names) - set(signal_pins)):
        problems.append(f"the netlist port {name} has no pin in the abstract")
    for name in sorted(set(signal_pins) - set(netlist_names)):
        problems.append(f"the abstract pin {name} is no port of the netlist")
    for name in sorted(set(netlist_names) & set(signal_pins)):
        if netlist_names[name] != signal_pins[name][0]:
            problems.append(f"{name} is {netlist_names[name]} in the netlist and {signal_pins[name][0]} in the abstract")
        if len(signal_pins[name]) < 3:
            problems.append(f"the abstract pin {name} has no shape")

    # Collect each session's figures
    clocks, held = sdc_ports(views["func.sdc"])
    outputs = {name for direction, _, name in ports if direction == "output"}

    def figures_of(session):
        worst = None
        port_slack = {}
        for line in results[session][1]:
            fields = line.split()
            if fields[0] == "worst":
                worst = (float(fields[1]), float(fields[2]))
            elif fields[0] == "port":
                base = fields[1].split("[")[0]
                if base in clocks or base in held:
                    continue
                port_slack[fields[1]] = (base in outputs, float(fields[2]), float(fields[3]))
        return worst, port_slack

    def worst_at(port_slack, output, index):
        values = [slack[index] for slack in port_slack.values() if slack[0] == output and abs(slack[index]) < 1e29]
        return min(values) if values else None

    # Compare flat timing with sign-off's figures
    table = []
    for corner, name in CORNERS.items():
        for mode in MODES:
            worst, _ = figures_of(f"flat_{mode}_{corner}")
            for kind, index in (("setup", 0), ("hold", 1)):
                table.append(("flat", mode, name, kind, worst[index] if worst else None,
                              figures.get(f"{kind}_slack_{mode}_{name}_ns"), FLAT_TOLERANCE_NS, FLAT_TOLERANCE_NS))

    # Compare output slack, flat and at the models' pins, with sign-off's items
    # The models' input slack has no sign-off item, so flat timing stands in.
    for corner, name in CORNERS.items():
        _, flat_ports = figures_of(f"flat_func_{corner}")
        _, model_ports = figures_of(f"model_{corner}")
        for kind, index in (("output_setup", 1), ("output_hold", 2)):
            match = re.match(r"(-?[\d.]+) ns", slack_items.get(f"{kind}/func/{name}", ""))
            reference = float(match.group(1)) if match else None
            table.append(("flat", "func", name, kind, worst_at(flat_ports, True, index), reference,
                          FLAT_TOLERANCE_NS, FLAT_TOLERANCE_NS))
            table.append(("model", "func", name, kind, worst_at(model_ports, True, index), reference,
                          MODEL_PESSIMISM_NS, MODEL_OPTIMISM_NS))
        for kind, index in (("input_setup", 1), ("input_hold", 2)):
            table.append(("model", "func", name, kind, worst_at(model_ports, False, index),
                          worst_at(flat_ports, False, index), MODEL_PESSIMISM_NS, MODEL_OPTIMISM_NS))

    # Judge and print the comparison
    print("views check: source  mode   corner            check         views  reference  difference")
    for source, mode, corner, kind, value, reference, below, above in table:
        if value is None or reference is None:
            problems.append(f"no {kind} figure for {source} timing in {mode} at {corner}")
            continue
        difference = value - reference
        verdict = "ok" if -below <= difference <= above else "OFF"
        print(f"views check: {source:<7} {mode:<6} {corner:<17} {kind:<13} {value:7.4f}  {reference:8.4f}  "
              f"{difference:+8.4f}  {verdict}")
        if verdict != "ok":
            problems.append(f"{source} {kind} in {mode} at {corner} is {value:.4f} ns against {reference:.4f} ns, "
                            f"outside {-below:+.3f} to {above:+.3f}")
    with open(os.path.join(args.work, "comparison.tsv"), "w") as out:
        out.write("source\tmode\tcorner\tcheck\tviews_ns\treference_ns\tbelow_ns\tabove_ns\n")
        for row in table:
            out.write("\t".join(str(value) for value in row) + "\n")

    for problem in problems:
        print(f"views check: {problem}")
    if problems:
        print(f"views check: FAIL, {len(problems)} problems")
        return 1
    print(f"views check: passed, the placer read the LEF and the netlist, and {len(table)} timing figures "
          "agree with sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
