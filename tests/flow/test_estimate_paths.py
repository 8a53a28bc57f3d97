# Estimated path tests

import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# launch -> lut -> capture on clk, with 2.0 and 3.0 ns of wire
DESIGN = {
    "cells": {"launch": ["TRELLIS_FF", "X1/Y1/SLICEA.FF0"], "lut": ["TRELLIS_COMB", "X5/Y1/SLICEA.K0"],
              "capture": ["TRELLIS_FF", "X9/Y1/SLICEA.FF0"], "pll": ["EHXPLLL", "X0/Y0/PLL"]},
    "nets": [["clk", "pll", "CLKOP", [["launch", "CLK", 0.0], ["capture", "CLK", 0.0]]],
             ["q", "launch", "Q", [["lut", "A", 2.0]]],
             ["f", "lut", "F", [["capture", "M", 3.0]]]],
}


def run(tmp_path, design, *options):
    path = tmp_path / "arcs.json"
    path.write_text(json.dumps(design) if isinstance(design, dict) else design)
    result = subprocess.run([sys.executable, "flow/estimate_paths.py", str(path), *options],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode, result.stdout


def test_path_through_lut(tmp_path):
    status, text = run(tmp_path, DESIGN, "--clock", "clk", "--period", "5")
    assert status == 0
    # 0.45 clock to out, 2.0 wire, 0.3 LUT, 3.0 wire, 0.1 setup
    assert "worst 5.85 ns, 1 of 1 endpoints over 5.0 ns" in text
    assert "from launch to capture" in text


def test_unknown_clock_fails(tmp_path):
    status, _ = run(tmp_path, DESIGN, "--clock", "clk_eng")
    assert status == 1


def test_unreadable_input_fails(tmp_path):
    status, _ = run(tmp_path, "{not json", "--clock", "clk")
    assert status == 1
