"""The power check on a small made-up run: a miss, an open miss, a stale pending row, a missing figure."""

import json
import os
import subprocess
import sys

from test_power_split import ROOT, SCRIPTS, make_run


def check(tmp_path, workload, idle, pending):
    path = tmp_path / "pending"
    path.write_text(pending)
    configs = [os.path.join(ROOT, "signoff", "bwp_chip.toml"), os.path.join(ROOT, "signoff", "bwp_chip_idle.toml")]
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, "check_power.py"),
                           os.path.join(workload, "report.json"), os.path.join(idle, "report.json"),
                           "--configs", *configs, "--pending", str(path)], capture_output=True, text=True)


def test_check_fails_on_a_high_idle_share(tmp_path):
    workload = make_run(str(tmp_path / "workload"))
    idle = make_run(str(tmp_path / "idle"))
    result = check(tmp_path, workload, idle, "")
    assert result.returncode == 1 and "FAIL idle_share_pct" in result.stdout


def test_check_holds_a_pending_miss_open(tmp_path):
    workload = make_run(str(tmp_path / "workload"))
    idle = make_run(str(tmp_path / "idle"))
    result = check(tmp_path, workload, idle, "own-power:idle_share_pct   100% in this made-up run\n")
    assert result.returncode == 0 and "OPEN idle_share_pct" in result.stdout


def test_check_fails_on_a_pending_row_for_a_met_target(tmp_path):
    workload = make_run(str(tmp_path / "workload"))
    idle = make_run(str(tmp_path / "idle"), instances=[("u_pad_clk", "sg13g2_IOPadIn", 1.0e-4)])
    result = check(tmp_path, workload, idle, "own-power:idle_share_pct   stale\n")
    assert result.returncode == 1 and "its pending row must go" in result.stdout


def test_check_fails_on_a_missing_figure(tmp_path):
    workload = make_run(str(tmp_path / "workload"))
    report = json.load(open(os.path.join(workload, "report.json")))
    del report["checks"]["power"]["figures"]["pad_power_mw"]
    json.dump(report, open(os.path.join(workload, "report.json"), "w"))
    result = check(tmp_path, workload, workload, "")
    assert result.returncode == 1 and "lacks pad_power_mw" in result.stdout
