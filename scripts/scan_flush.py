#!/usr/bin/env python3
"""Scan shift through every chain of the netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

from design_files import read_netlist
from gate_sim import cell_models, output_wires, port_list

CHAINS = 4
PERIOD_NS = 40.0
CHECKED_BITS = 256
PASSING = {"sg13g2_buf": ("A", "X", 0), "sg13g2_dlygate": ("A", "X", 0), "sg13g2_inv": ("A", "Y", 1)}

BENCH = """`timescale 1ns/1ps
module scan_flush_tb;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [{top_chain}:0] scan_in = '0;
{outputs}

    bwp_chip dut (
        {ports}
    );

    localparam int LENGTH [{chains}] = '{{{lengths}}};
    localparam bit INVERTED [{chains}] = '{{{inverted}}};
    localparam int CYCLES = {cycles};
    localparam int CHECKED = {checked};

    always #({half_period}) clk = ~clk;

    // Give each chain its own bits, a 0011 flush first
    function automatic bit pattern(int chain, int index);
        int unsigned mixed;
        if (index < 16)
            return bit'((index / 2) % 2);
        mixed = (index * 32'd2654435761) ^ (chain * 32'd40503) ^ 32'h5bd1e995;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'd2246822519;
        return mixed[13];
    endfunction

    int wrong [{chains}];
    int seen [{chains}];

    // Reset, then shift and compare each output with the bit sent LENGTH cycles before
    initial begin
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < {chains}; chain++) begin
                if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < CHECKED) begin
                    seen[chain]++;
                    if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
                        if (wrong[chain] < 5)
                            $display("scan: chain %0d cycle %0d: out %b, sent %b", chain, cycle,
                                     scan_out[chain], pattern(chain, cycle - LENGTH[chain]));
                        wrong[chain]++;
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
            @(negedge clk);
        end
        for (int chain = 0; chain < {chains}; chain++)
            $display("scan: chain %0d: %0d of %0d bits wrong", chain, wrong[chain], seen[chain]);
        $display("scan: simulation done");
        $finish;
    end
endmodule
"""


def scan_loads(netlist, net):
    """Scan pins that a net reaches through buffers and inverters, with their inversion."""
    found, queue, visited = [], [(net, 0)], set()
    while queue:
        current, inverted = queue.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.instances[instance][0]
            passing = [value for prefix, value in PASSING.items() if master.startswith(prefix)]
            if passing and pin == passing[0][0]:
                queue.append((netlist.net(instance, passing[0][1]), inverted ^ passing[0][2]))
            elif pin == "SCD":
                found.append(("flop", instance, inverted))
            elif pin == "D" and master.startswith("sg13g2_dll"):
                found.append(("latch", instance, inverted))
            elif re.search(r"u_scan_out_gate\[?\d+\]?$", instance):
                found.append(("end", instance, inverted))
    return found


def trace_chains(netlist):
    """Each chain from its scan input pad, through the SCD pins, to its output gate."""
    chains = []
    for chain in range(CHAINS):
        pad = f"u_pad_scan_in_{chain}"
        if pad not in netlist.instances:
            raise ValueError(f"no scan input pad {pad}")
        net, inverted = netlist.net(pad, "p2c"), 0
        flops, latches, visited = [], 0, set()
        while True:
            steps = scan_loads(netlist, net)
            if len(steps) != 1:
                found = ", ".join(f"{kind} {instance}" for kind, instance, _ in steps) or "nothing"
                raise ValueError(f"chain {chain} forks or stops after {len(flops)} flops at net {net}: {found}")
            kind, instance, flipped = steps[0]
            inverted ^= flipped
            if kind == "end":
                break
            if instance in visited:
                raise ValueError(f"chain {chain} meets {instance} a second time")
            visited.add(instance)
            if kind == "flop":
                flops.append(instance)
            else:
                latches += 1
            net = netlist.net(instance, "Q")
        if not re.search(rf"u_scan_out_gate\[?{chain}\]?$", instance):
            raise ValueError(f"chain {chain} ends on {instance}")
        chains.append((flops, latches, inverted))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--work", default="build/own_checks/scan", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    print(f"scan: reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    try:
        chains = trace_chains(netlist)
    except ValueError as error:
        print(f"scan: FAIL, {error}")
        return 1
    for chain, (flops, latches, inverted) in enumerate(chains):
        print(f"scan: chain {chain}: {len(flops)} flops and {latches} lockup latches from SCD pins"
              f"{', inverted' if inverted else ''}, last {flops[-1] if flops else 'none'}")
    all_flops = [flop for flops, _, _ in chains for flop in flops]
    if len(set(all_flops)) != len(all_flops):
        print("scan: FAIL, a flop stands on two chains")
        return 1

    # Write the bench
    os.makedirs(args.work, exist_ok=True)
    lengths = [len(flops) for flops, _, _ in chains]
    values = {"clk": "clk", "rst_n": "rst_n", "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in"}
    bench = BENCH.format(top_chain=CHAINS - 1, chains=CHAINS, outputs=output_wires(netlist),
                         ports=port_list(netlist, values), lengths=", ".join(map(str, lengths)),
                         inverted=", ".join(str(inverted) for _, _, inverted in chains),
                         cycles=max(lengths) + CHECKED_BITS + 1, checked=CHECKED_BITS, half_period=PERIOD_NS / 2)
    bench_file = os.path.join(args.work, "scan_flush_tb.sv")
    with open(bench_file, "w") as file:
        file.write(bench)
    models = cell_models(os.path.join(args.work, "models"))

    # Build and run in Verilator
    print(f"scan: building the netlist with the kit's cell models in Verilator, log in {args.work}/build.log")
    start = time.time()
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top", "scan_flush_tb",
             "--Mdir", os.path.join(args.work, "obj"), "--build-jobs", str(args.threads),
             "-CFLAGS", "-O1", bench_file, args.netlist] + models
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"scan: FAIL, the build stopped; see {args.work}/build.log")
            return 1
    print(f"scan: built in {time.time() - start:.0f} s; shifting {max(lengths) + CHECKED_BITS} cycles at {PERIOD_NS:g} ns")
    result = subprocess.run([os.path.join(args.work, "obj", "Vscan_flush_tb")], capture_output=True, text=True)
    report = [line for line in result.stdout.splitlines() if line.startswith("scan:")]
    for line in report:
        print(line)

    totals = [re.match(r"scan: chain (\d+): (\d+) of (\d+) bits wrong", line) for line in report]
    totals = [match for match in totals if match]
    if result.returncode != 0 or "scan: simulation done" not in report or len(totals) != CHAINS:
        print(f"scan: FAIL, the simulation did not finish\n{result.stdout[-1000:]}{result.stderr[-1000:]}")
        return 1
    failed = [match for match in totals if int(match.group(2)) or int(match.group(3)) != CHECKED_BITS]
    if failed:
        print(f"scan: FAIL, {len(failed)} of {CHAINS} chains shift wrong bits")
        return 1
    print(f"scan: passed, {CHECKED_BITS} bits through each of {CHAINS} chains of {', '.join(map(str, lengths))} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
