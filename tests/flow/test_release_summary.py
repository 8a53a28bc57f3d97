# Release summary tests

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import release_summary  # noqa: E402

SHELL_UNITS = ("control", "hub", "network", "camera0", "camera1", "camera2", "camera3")


def make_run(folder, engine_lines):
    folder.mkdir(parents=True)
    (folder / "route_status.txt").write_text("routed in 1200 s\n")
    (folder / "hcnn.bit").write_bytes(b"\0")
    (folder / "timing.txt").write_text(
        "timing_report: clk_eng   95.10 MHz against   90.00 MHz   met\n"
        "timing_report: hold violations 0\n")
    (folder / "crossings.txt").write_text("PASS: every crossing within its bound\n")
    lines = ["cells without a region: 0", "shell cells off their locked site: 0"] + engine_lines
    lines += [f"{name} 100 of 100 cells inside (100.00 %)" for name in SHELL_UNITS]
    (folder / "regions.txt").write_text("\n".join(lines) + "\n")
    return folder


def test_clean_run_passes(tmp_path):
    run = make_run(tmp_path / "good", ["engine hard blocks inside the boxes: 0",
                                       "engine cells inside the boxes: 12 (allowed)"])
    result = release_summary.read_run(run)
    assert result["problems"] == []
    assert release_summary.passed(result)


def test_engine_hard_block_in_a_box_fails(tmp_path):
    run = make_run(tmp_path / "hard", ["engine hard blocks inside the boxes: 2",
                                       "engine cells inside the boxes: 0 (allowed)"])
    assert not release_summary.passed(release_summary.read_run(run))


def test_kept_out_engine_cell_in_a_box_fails(tmp_path):
    run = make_run(tmp_path / "logic", ["engine hard blocks inside the boxes: 0",
                                        "engine cells inside the boxes: 3 (kept out)"])
    assert not release_summary.passed(release_summary.read_run(run))


def test_missing_engine_count_fails(tmp_path):
    run = make_run(tmp_path / "missing", [])
    result = release_summary.read_run(run)
    assert "no count of engine cells in the boxes" in result["problems"]
    assert not release_summary.passed(result)


def test_missing_crossing_verdict_fails(tmp_path):
    run = make_run(tmp_path / "nocross", ["engine hard blocks inside the boxes: 0",
                                          "engine cells inside the boxes: 0 (allowed)"])
    (run / "crossings.txt").unlink()
    result = release_summary.read_run(run)
    assert "no crossing verdict" in result["problems"]
    assert not release_summary.passed(result)


def test_moved_shell_cell_fails(tmp_path):
    run = make_run(tmp_path / "moved", ["engine hard blocks inside the boxes: 0",
                                        "engine cells inside the boxes: 0 (allowed)"])
    text = (run / "regions.txt").read_text().replace("locked site: 0", "locked site: 2")
    (run / "regions.txt").write_text(text)
    result = release_summary.read_run(run)
    assert "2 shell cells off their locked site" in result["problems"]
    assert not release_summary.passed(result)
