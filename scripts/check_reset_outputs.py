#!/usr/bin/env python3
"""Control outputs known after reset, in a four-state simulation of the netlist."""

import argparse
import os
import re
import sys

from design_files import read_netlist
from gate_sim import output_wires, port_list

CONTROLS = ["out_valid", "out_clk", "alarm", "scan_out"]
CLOCK_NS = 8.51
PIXEL_NS = 10.0
RESET_NS = 30.0
CYCLES = 1200

BENCH = """`timescale 1ns/1ps
module reset_outputs_tb;
    logic clk = 1'b0;
    logic pix_clk = 1'b0;
    logic rst_n = 1'b0;
{outputs}

    bwp_chip dut (
        {ports}
    );

    always #({clock_half}) clk = ~clk;
    always #({pixel_half}) pix_clk = ~pix_clk;

    int unknown [{count}];
    int samples;
    int out_clk_rises;

    always @(posedge out_clk)
        if (rst_n)
            out_clk_rises++;

    // Count each control output that is unknown at a falling clk edge
    task automatic sample(int index, logic [31:0] value, string name);
        if ($isunknown(value)) begin
            if (unknown[index] == 0)
                $display("reset: %s is %h at %0.2f ns", name, value, $realtime);
            unknown[index]++;
        end
    endtask

    // Hold reset for its minimum length from the start, then run
    initial begin
        #({reset_ns}) rst_n = 1'b1;
    end

    initial begin
        @(negedge clk);
        @(negedge clk);
        repeat ({cycles}) begin
{samples}
            samples++;
            @(negedge clk);
        end
{reports}
        $display("reset: out_clk rose %0d times after reset", out_clk_rises);
        $display("reset: simulation done");
        $finish;
    end
endmodule
"""


KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def kit_models(work):
    """The kit's own cell, pad and memory models, and an empty bond pad."""
    bondpad = os.path.join(work, "bondpad_70x70.v")
    with open(bondpad, "w") as file:
        file.write("module bondpad_70x70 (input pad);\nendmodule\n")
    models = [os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
              os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v"),
              os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
    models += [os.path.join(KIT, "sg13g2_sram", "verilog", f"{name}.v") for name in SRAMS]
    return models, bondpad


def prepare(args):
    print(f"reset: reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    missing = [name for name in CONTROLS if name not in netlist.ports]
    if missing:
        print(f"reset: FAIL, the netlist has no port {', '.join(missing)}")
        return 1

    # Write the bench
    os.makedirs(args.work, exist_ok=True)
    samples = "\n".join(f"            sample({index}, 32'({name}), \"{name}\");"
                        for index, name in enumerate(CONTROLS))
    reports = "\n".join(f"        $display(\"reset: {name}: unknown at %0d of %0d falling edges\", unknown[{index}], samples);"
                        for index, name in enumerate(CONTROLS))
    values = {"clk": "clk", "pix_clk": "pix_clk", "rst_n": "rst_n"}
    bench = BENCH.format(outputs=output_wires(netlist), ports=port_list(netlist, values), count=len(CONTROLS),
                         clock_half=CLOCK_NS / 2, pixel_half=PIXEL_NS / 2, reset_ns=RESET_NS, cycles=CYCLES,
                         samples=samples, reports=reports)
    bench_file = os.path.join(args.work, "reset_outputs_tb.sv")
    with open(bench_file, "w") as file:
        file.write(bench)

    # List the sources, with the kit's models as libraries
    models, bondpad = kit_models(args.work)
    with open(os.path.join(args.work, "files.f"), "w") as file:
        for name in [bench_file, args.netlist, bondpad]:
            file.write(name + "\n")
        for name in models:
            file.write(f"-v {name}\n")
    print(f"reset: bench and file list written to {args.work}; rst_n low for {RESET_NS:g} ns, then {CYCLES} clk cycles")
    return 0


def judge(args):
    log = os.path.join(args.work, "sim.log")
    if not os.path.exists(log):
        print(f"reset: FAIL, there is no simulation log {log}")
        return 1
    text = open(log).read()
    report = [line for line in text.splitlines() if line.startswith("reset:")]
    for line in report:
        print(line)

    counts = [re.match(r"reset: (\w+): unknown at (\d+) of (\d+)", line) for line in report]
    counts = [match for match in counts if match]
    if "reset: simulation done" not in report or len(counts) != len(CONTROLS):
        print(f"reset: FAIL, the simulation did not finish\n{text[-1500:]}")
        return 1
    unknown = [match.group(1) for match in counts if int(match.group(2))]
    if unknown:
        print(f"reset: FAIL, unknown after reset: {', '.join(unknown)}")
        return 1
    rises = re.search(r"out_clk rose (\d+) times", text)
    if not rises or int(rises.group(1)) < CYCLES // 4:
        print("reset: FAIL, out_clk does not run after reset, so the core never left it")
        return 1
    print(f"reset: passed, {', '.join(CONTROLS)} known at every falling clk edge from the second on")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"],
                        help="write the bench and file list, or judge the simulator's log")
    parser.add_argument("netlist", nargs="?", help="final netlist, for prepare")
    parser.add_argument("--work", default="build/own_checks/reset", help="build folder")
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.netlist:
            parser.error("prepare needs the netlist")
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
