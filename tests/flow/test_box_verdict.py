# Box verdict tests

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
UNITS = ("control", "hub", "network", "camera0", "camera1", "camera2", "camera3")


def report(unit_lines=None, hard="0", logic="0 (kept out)", moved="0"):
    lines = ["cells without a region: 0", f"engine hard blocks inside the boxes: {hard}",
             f"engine cells inside the boxes: {logic}"]
    if moved is not None:
        lines.append(f"shell cells off their locked site: {moved}")
    lines += unit_lines if unit_lines is not None else [f"{name} 10 of 10 cells inside (100.00 %)" for name in UNITS]
    return "\n".join(lines) + "\n"


def verdict(tmp_path, text):
    path = tmp_path / "regions.txt"
    path.write_text(text)
    result = subprocess.run([sys.executable, "flow/box_verdict.py", str(path)], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout)
    return result.returncode


def test_clean_report_passes(tmp_path):
    assert verdict(tmp_path, report()) == 0


def test_engine_line_is_not_a_unit(tmp_path):
    # the engine count line also says "cells inside"
    assert verdict(tmp_path, report(logic="12 (allowed)")) == 0


def test_shell_cell_outside_fails(tmp_path):
    lines = [f"{name} 10 of 10 cells inside (100.00 %)" for name in UNITS[:-1]]
    lines.append("camera3 9 of 10 cells inside (90.00 %)")
    assert verdict(tmp_path, report(lines)) == 1


def test_engine_hard_block_in_a_box_fails(tmp_path):
    assert verdict(tmp_path, report(hard="1")) == 1


def test_kept_out_engine_cell_fails(tmp_path):
    assert verdict(tmp_path, report(logic="3 (kept out)")) == 1


def test_missing_unit_fails(tmp_path):
    lines = [f"{name} 10 of 10 cells inside (100.00 %)" for name in UNITS[:-1]]
    assert verdict(tmp_path, report(lines)) == 1


def test_missing_report_fails(tmp_path):
    result = subprocess.run([sys.executable, "flow/box_verdict.py", str(tmp_path / "none.txt")], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 1


def test_moved_shell_cell_fails(tmp_path):
    assert verdict(tmp_path, report(moved="3")) == 1


def test_missing_lock_count_fails(tmp_path):
    assert verdict(tmp_path, report(moved=None)) == 1
