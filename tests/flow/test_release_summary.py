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


def full_size_log(folder, name, last_lines):
    path = folder / name
    path.write_text("[ 1.000 us] set-up done\n" + "".join(line + "\n" for line in last_lines))
    return path


def test_full_size_run_with_no_failed_check_passes(tmp_path):
    path = full_size_log(tmp_path, "good.log", ["summary: 15558 passed, 0 failed",
                                                "run_top: passed, summary: 15558 passed, 0 failed"])
    text, good = release_summary.full_size_verdict(path)
    assert good and text == "summary: 15558 passed, 0 failed"


def test_full_size_run_with_a_failed_check_fails(tmp_path):
    path = full_size_log(tmp_path, "bad.log", ["summary: 15557 passed, 1 failed"])
    assert not release_summary.full_size_verdict(path)[1]


def test_full_size_run_without_checks_fails(tmp_path):
    path = full_size_log(tmp_path, "empty.log", ["summary: 0 passed, 0 failed"])
    assert not release_summary.full_size_verdict(path)[1]


def test_full_size_run_cut_short_fails(tmp_path):
    path = full_size_log(tmp_path, "short.log", ["[ 2.000 us] camera 0: frame 0 checked"])
    assert release_summary.full_size_verdict(path) == ("no summary line", False)


def test_full_size_summary_not_understood_fails(tmp_path):
    path = full_size_log(tmp_path, "odd.log", ["summary: all passed"])
    assert not release_summary.full_size_verdict(path)[1]


def test_full_size_log_missing_fails(tmp_path):
    assert release_summary.full_size_verdict(tmp_path / "none.log") == ("log not found", False)


def test_proofs_all_proved_pass(tmp_path):
    summary = tmp_path / "summary.tsv"
    summary.write_text("carry\tF\tengine_copy\tproved\t224\ncarry\tshell\thcnn_top\tproved\t3\n")
    text, good = release_summary.equiv_verdict(summary)
    assert good and text.startswith("2 of 2 module proofs proved, the longest 224 s")


def test_no_shipped_pass_passes(tmp_path):
    summary = tmp_path / "summary.tsv"
    summary.write_text("none\n")
    assert release_summary.equiv_verdict(summary) == ("no netlist pass is shipped", True)


def test_proof_out_of_time_fails(tmp_path):
    summary = tmp_path / "summary.tsv"
    summary.write_text("carry\tS\tscheduler\tproved\t9\ncarry\tF\tengine_copy\ttimeout\t1800\n")
    text, good = release_summary.equiv_verdict(summary)
    assert not good and "not proved: carry F engine_copy timeout" in text


def test_missing_or_empty_proof_summary_fails(tmp_path):
    assert release_summary.equiv_verdict(tmp_path / "absent.tsv") == ("summary not found", False)
    (tmp_path / "empty.tsv").write_text("")
    assert not release_summary.equiv_verdict(tmp_path / "empty.tsv")[1]
