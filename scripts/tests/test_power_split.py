"""The power split on a small made-up run, good and bad."""

import json
import os
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(SCRIPTS)

LIBERTY = """library (tiny) {
  time_unit : "1ns";
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) {
      clock : true;
      direction : input;
      internal_power () {
        when : "Q";
        rise_power (t) { index_1 ("0.01, 1.0"); values ("0.010, 0.030"); }
        fall_power (t) { index_1 ("0.01, 1.0"); values ("0.010, 0.030"); }
      }
      internal_power () {
        rise_power (t) { index_1 ("0.01, 1.0"); values ("0.010, 0.030"); }
        fall_power (t) { index_1 ("0.01, 1.0"); values ("0.010, 0.030"); }
      }
    }
    pin (D) { direction : input; }
    pin (Q) { direction : output; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { clock : true; direction : input; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (sg13g2_IOPadIn) {
    pad_cell : true;
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; }
  }
}
"""

NETLIST = """module bwp_chip (clk, d);
 input clk;
 input d;
 wire clk_core;
 sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
 sg13g2_slgcp_1 \\clockgate$_1  (.CLK(clk_core), .GATE(en), .SCE(1'b0), .GCLK(gclk));
 sg13g2_buf_1 clkbuf_leaf_0_gclk (.A(gclk), .X(leaf));
 sg13g2_sdfrbpq_1 \\u_core.u_cal.r[0]$_DFF_  (.CLK(leaf), .D(n1), .Q(qq));
 sg13g2_buf_1 _001_ (.A(d), .X(n1));
 sg13g2_buf_1 rebuffer1 (.A(qq), .X(en));
endmodule
"""

# instance, cell, total power in W (internal, switching and leakage follow)
INSTANCES = [
    ("u_pad_clk", "sg13g2_IOPadIn", 1.0e-4),
    ("clockgate$_1", "sg13g2_slgcp_1", 2.0e-6),
    ("clkbuf_leaf_0_gclk", "sg13g2_buf_1", 3.0e-6),
    ("u_core.u_cal.r[0]$_DFF_", "sg13g2_sdfrbpq_1", 4.0e-6),
    ("_001_", "sg13g2_buf_1", 5.0e-7),
    ("rebuffer1", "sg13g2_buf_1", 6.0e-7),
    ("FILLER_0_1", "sg13g2_fill_1", 0.0),
]

ACTIVITY = {
    "clockgate$_1.CLK": 2.0e8, "clockgate$_1.GCLK": 1.0e8, "clkbuf_leaf_0_gclk.A": 1.0e8,
    "u_core.u_cal.r[0]$_DFF_.CLK": 1.0e8, "u_core.u_cal.r[0]$_DFF_.Q": 1.0e6,
}


def make_run(folder, instances=INSTANCES, columns=None, power_mw=None, macro_mw=0.0, pad_mw=0.1):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    os.makedirs(os.path.join(folder, "activity"), exist_ok=True)
    liberty = os.path.join(folder, "power", "tiny.lib")
    open(liberty, "w").write(LIBERTY)
    open(os.path.join(folder, "power", "power.tcl"), "w").write(f'set ::so::libs [list "{liberty}"]\n')
    header = columns or ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as table:
        table.write("\t".join(header) + "\n")
        for name, cell, total in instances:
            table.write("\t".join([name, cell, repr(total), "0.0", "0.0", repr(total)][:len(header)]) + "\n")
    with open(os.path.join(folder, "activity", "activity.tcl"), "w") as activity:
        for pin, rate in ACTIVITY.items():
            key = pin.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
            activity.write(f'set "::so::activity({key})" {{{rate:g} 0.5}}\n')
    total = power_mw if power_mw is not None else sum(row[2] for row in instances) * 1e3
    figures = {"power_mw": total, "internal_power_mw": total, "switching_power_mw": 0.0, "leakage_power_mw": 0.0,
               "clock_power_mw": 0.005, "sequential_power_mw": 0.004, "combinational_power_mw": 0.0011,
               "macro_power_mw": macro_mw, "pad_power_mw": pad_mw, "workload_ns": 1000.0}
    report = {"checks": {"power": {"status": "pass", "figures": {k: {"value": v} for k, v in figures.items()}}}}
    json.dump(report, open(os.path.join(folder, "report.json"), "w"))
    return folder


def split(tmp_path, workload, idle):
    netlist = tmp_path / "final.v"
    netlist.write_text(NETLIST)
    out = tmp_path / "split.rst"
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "power_split.py"), "--workload", workload,
                             "--idle", idle, "--netlist", str(netlist), "--run", "test", "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_split_places_every_instance(tmp_path):
    run = make_run(str(tmp_path / "run"))
    result, out = split(tmp_path, run, run)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "   * - cal" in text and "   * - clock tree" in text and "   * - pads" in text
    # The flop's clock pin: 0.01182 pJ a transition at 0.1 ns from the one
    # conditional group, plus as much from the group without a condition,
    # times 1e8 transitions a second, is 0.00236 mW
    assert "clock pins, estimated at 0.002 mW" in text


def test_split_fails_on_a_missing_column(tmp_path):
    run = make_run(str(tmp_path / "run"), columns=["instance", "cell", "internal_w", "switching_w", "leakage_w"])
    result, _ = split(tmp_path, run, run)
    assert result.returncode == 1 and "lacks the columns total_w" in result.stdout


def test_split_fails_when_the_parts_do_not_add_up(tmp_path):
    run = make_run(str(tmp_path / "run"), power_mw=1.0)
    result, _ = split(tmp_path, run, run)
    assert result.returncode == 1 and "add up to" in result.stdout


def test_split_fails_on_an_instance_that_no_rule_places(tmp_path):
    run = make_run(str(tmp_path / "run"), instances=INSTANCES + [("mystery_cell", "sg13g2_buf_1", 0.0)])
    result, _ = split(tmp_path, run, run)
    assert result.returncode == 1 and "no rule places the instance mystery_cell" in result.stdout


def test_split_fails_on_a_missing_activity_file(tmp_path):
    run = make_run(str(tmp_path / "run"))
    os.remove(os.path.join(run, "activity", "activity.tcl"))
    result, _ = split(tmp_path, run, run)
    assert result.returncode == 1 and "no activity annotation" in result.stdout
