# Release summary tests

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "release_summary"
sys.path.insert(0, str(ROOT / "flow"))
import release_summary  # noqa: E402

SEEDS = ("1", "2", "3", "4")


def job(release, name, text, status="exit 0 seconds 100 limit 1000"):
    (release / f"{name}.log").write_text(text)
    (release / f"{name}.status").write_text(status + "\n")


def good_release(build):
    # a passing release in miniature, built from the templates in tests/cases
    release = build / "release"
    release.mkdir(parents=True)
    jobs = CASES / "jobs"
    for variant in ("S", "F"):
        (build / "synth" / variant).mkdir(parents=True)
        (build / "synth" / variant / "hcnn.json").write_text("{}\n")
        for seed in SEEDS:
            folder = build / "pnr" / variant / f"seed{seed}"
            shutil.copytree(CASES / "run", folder)
            (folder / "hcnn.bit").write_bytes(b"\0")
            job(release, f"pnr-{variant}-{seed}", f"pnr: variant {variant} seed {seed}\n")
    (build / "pnr" / "shell").mkdir()
    shutil.copy(jobs / "pack.txt", build / "pnr" / "shell" / "pack.txt")
    (build / "equiv" / "release").mkdir(parents=True)
    shutil.copy(jobs / "summary.tsv", build / "equiv" / "release" / "summary.tsv")
    for name in ("cases", "synth", "shell-place", "equiv"):
        job(release, name, (jobs / "synth.log").read_text())
    for variant in ("S", "F"):
        full = (jobs / f"full_{variant}.log").read_text()
        job(release, f"full-{variant}-spread", full)
        job(release, f"full-{variant}-aligned", full)
        dense = full.replace(f"full_{variant.lower()}", f"full_{variant.lower()}_dense")
        dense = dense.replace("set-up done", "set-up done\n[     0.000 us] longest engine frame allowed 62.302 ms")
        job(release, f"full-{variant}-dense", dense)
        job(release, f"netlist-{variant}", (jobs / "netlist.log").read_text())
        job(release, f"icarus-{variant}", (jobs / "icarus.log").read_text())
    job(release, "coverage", (jobs / "coverage.log").read_text())
    return release


def summarize(build, monkeypatch, capsys):
    monkeypatch.setattr(release_summary, "source_state", lambda: ("abc1234", []))
    out = build / "summary.md"
    monkeypatch.setattr(sys, "argv", ["release_summary.py", "--build", str(build), "--out", str(out)])
    with pytest.raises(SystemExit) as end:
        release_summary.main()
    capsys.readouterr()
    text = out.read_text()
    print(text.splitlines()[-1])
    return end.value.code, text


def edit(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} not in {path}"
    path.write_text(text.replace(old, new))


def test_whole_release_passes(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 0, text
    assert text.rstrip().endswith("Release passes")
    assert "| full-S-dense | 15558 passed, 0 failed, copy frame 54.230 to 54.574 ms, limit 62.302 ms" in text
    assert "| icarus-F | 730 passed, 0 failed, 2044395 output changes checked, 0 unknown | passes |" in text
    assert "| coverage | 95.3 % (4314 of 4527 lines) over 9 scenario runs | passes |" in text
    assert "- clk_eng: 101.66 MHz over the seeds" in text
    assert "- camera pad to register: 0.506 to 2.323 ns over both variants" in text
    assert "legalisation growth | 9.3 % |" in text


def test_uncommitted_changes_fail(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    monkeypatch.setattr(release_summary, "source_state", lambda: ("abc1234", ["the checkout holds uncommitted changes"]))
    out = tmp_path / "summary.md"
    monkeypatch.setattr(sys, "argv", ["release_summary.py", "--build", str(tmp_path), "--out", str(out)])
    with pytest.raises(SystemExit) as end:
        release_summary.main()
    assert end.value.code == 1
    assert "sources: the checkout holds uncommitted changes" in out.read_text()


# every job without its log, and without its end record
JOBS = ["cases", "synth", "shell-place", "equiv", "pnr-S-1", "pnr-F-3", "full-S-spread", "full-F-aligned",
        "full-S-dense", "full-F-dense", "netlist-S", "netlist-F", "icarus-S", "icarus-F", "coverage"]


@pytest.mark.parametrize("name", JOBS)
def test_missing_log_fails(tmp_path, monkeypatch, capsys, name):
    release = good_release(tmp_path)
    (release / f"{name}.log").unlink()
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "log not found" in text


@pytest.mark.parametrize("name", JOBS)
def test_job_not_run_fails(tmp_path, monkeypatch, capsys, name):
    release = good_release(tmp_path)
    (release / f"{name}.status").unlink()
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "not run (no job record)" in text


@pytest.mark.parametrize("name", JOBS)
def test_job_stopped_at_its_limit_fails(tmp_path, monkeypatch, capsys, name):
    release = good_release(tmp_path)
    (release / f"{name}.status").write_text("exit 124 seconds 1000 limit 1000\n")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "time-out: stopped at the job limit of 1000 s" in text


@pytest.mark.parametrize("name", JOBS)
def test_failed_job_fails(tmp_path, monkeypatch, capsys, name):
    release = good_release(tmp_path)
    (release / f"{name}.status").write_text("exit 2 seconds 10 limit 1000\n")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "exit status 2" in text


def test_job_record_not_understood_fails(tmp_path, monkeypatch, capsys):
    release = good_release(tmp_path)
    (release / "coverage.status").write_text("done\n")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "job record not understood" in text


# time-outs inside a job

@pytest.mark.parametrize("name,runner", [("full-S-spread", "run_top"), ("full-F-dense", "run_top"),
                                         ("icarus-S", "run_top"), ("netlist-F", "run_netlist")])
def test_simulation_time_limit_fails(tmp_path, monkeypatch, capsys, name, runner):
    release = good_release(tmp_path)
    log = release / f"{name}.log"
    text = log.read_text().split("summary:")[0]
    log.write_text(text + f"{runner}: exit status 124 after 16200 s wall\n{runner}: FAILED, time limit of 16200 s reached\n")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and f"time-out: {runner} stopped the simulation at 16200 s" in text


def test_route_stopped_at_its_limit_fails(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    (tmp_path / "pnr" / "F" / "seed2" / "route_status.txt").write_text("not routed after 10800 s, 52311 arcs left\n")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "seed 2: time-out or failed route: not routed after 10800 s" in text


def test_proof_timeout_fails(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    edit(tmp_path / "equiv" / "release" / "summary.tsv", "proved\t2630", "timeout\t7200")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "fanout on F engine_copy$engine_region.g_copy[0].copy: timeout" in text


# failed lines

FAILED_LINES = [
    ("release/full-S-aligned.log", "summary: 15558 passed, 0 failed", "summary: 15557 passed, 1 failed",
     "1 checks failed"),
    ("release/netlist-S.log", "summary: 729 passed, 0 failed", "summary: 0 passed, 0 failed", "no check passed"),
    ("release/full-F-spread.log", "run_top: passed, summary:", "run_top: FAILED, summary:", "no pass line of run_top"),
    ("release/full-S-spread.log", "camera 2: 7 frames sent, 4 processed, 0 dropped",
     "camera 2: 7 frames sent, 4 processed, 1 dropped",
     "1 frames dropped and 0 aborted"),
    ("release/full-F-aligned.log", "camera 2: 7 frames sent, 4 processed", "camera 2: 7 frames sent, 3 processed",
     "a camera has 3 processed frames, not 4"),
    ("release/full-F-dense.log", "(58.092 ms)", "(62.500 ms)", "copy frame 62.500 ms over the limit of 62.302 ms"),
    ("release/icarus-S.log", "changes checked, 0 unknown", "changes checked, 3 unknown", "3 unknown output values"),
    ("release/coverage.log", "95.3 % against 90 %", "89.9 % against 90 %", "89.9 % below 90 %"),
    ("equiv/release/summary.tsv", "proved\t2410", "failed\t2410",
     "constants on F engine_copy$engine_region.g_copy[0].copy: failed"),
    ("pnr/shell/pack.txt", "8661 cells,    0 outside", "8661 cells,    3 outside", "3 shell cells outside their boxes"),
    ("pnr/S/seed1/timing.txt", "101.66 MHz against   90.00 MHz  met", "88.10 MHz against   90.00 MHz  FAILED",
     "clk_eng missed"),
    ("pnr/S/seed1/timing.txt", "hold violations 0", "hold violations 2", "2 hold violations"),
    ("pnr/F/seed4/timing.txt", "against   90.00 MHz", "against   80.00 MHz",
     "clk_eng judged against 80.0 MHz, not 90.0 MHz"),
    ("pnr/F/seed4/crossings.txt", "PASS: 0 failures", "FAIL: 1 failures", "crossings: FAIL: 1 failures"),
    ("pnr/S/seed3/regions.txt", "locked site: 0", "locked site: 2", "2 shell cells off their locked site"),
    ("pnr/S/seed3/regions.txt", "engine hard blocks inside the boxes: 0", "engine hard blocks inside the boxes: 2",
     "2 engine cells in the boxes where not allowed"),
    ("pnr/F/seed1/regions.txt", "camera1 8664 of 8664", "camera1 8663 of 8664", "shell cells outside their boxes"),
    ("pnr/F/seed1/route_status.txt", "routed in 7081 s", "routed in 7081 s, nextpnr failed after routing",
     "route: routed in 7081 s, nextpnr failed after routing"),
]


@pytest.mark.parametrize("path,old,new,problem", FAILED_LINES)
def test_failed_line_fails(tmp_path, monkeypatch, capsys, path, old, new, problem):
    good_release(tmp_path)
    edit(tmp_path / path, old, new)
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and problem in text


def test_timing_judge_failure_fails(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    timing = tmp_path / "pnr" / "F" / "seed2" / "timing.txt"
    timing.write_text(timing.read_text() + "timing_report: FAIL: clock clk_eth90 not in the report\n")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "FAIL: clock clk_eth90 not in the report" in text


def test_missing_bitstream_fails(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    (tmp_path / "pnr" / "S" / "seed4" / "hcnn.bit").unlink()
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "seed 4: no bitstream" in text


def test_wrong_full_size_case_fails(tmp_path, monkeypatch, capsys):
    release = good_release(tmp_path)
    edit(release / "full-S-dense.log", "cases/full_s_dense, scenario", "cases/full_s, scenario")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "ran variant S on case full_s, not full_s_dense" in text


# lines that are not understood

UNREAD_LINES = [
    ("release/full-S-spread.log", "summary: 15558 passed, 0 failed\n", "summary: all passed\n",
     "summary line not understood: 'summary: all passed'"),
    ("equiv/release/summary.tsv", "fanout\tF\t", "fanout\t", "proof line not understood"),
    ("equiv/release/summary.tsv", "proved\t2630", "proved\tlong", "proof line not understood"),
    ("pnr/S/seed2/timing.txt", "timing_report: clk_eth90    routed, no timed path (output cells only)",
     "timing_report: clk_eth90    skipped", "timing line not understood"),
    ("pnr/S/seed2/timing.txt", "timing_report: cam_pclk[3]    241.60 MHz", "timing_report: cam_pclk[3]    fast",
     "no figure for cam_pclk[3]"),
    ("release/coverage.log", "coverage: RTL 4314 of 4527 lines, 95.3 % against 90 %", "coverage: RTL 95.3 %",
     "no coverage line"),
]


@pytest.mark.parametrize("path,old,new,problem", UNREAD_LINES)
def test_unread_line_fails(tmp_path, monkeypatch, capsys, path, old, new, problem):
    good_release(tmp_path)
    edit(tmp_path / path, old, new)
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and problem in text


def test_empty_proof_summary_fails(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    (tmp_path / "equiv" / "release" / "summary.tsv").write_text("")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "proof summary is empty" in text


def test_no_pass_left_to_prove_passes(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    (tmp_path / "equiv" / "release" / "summary.tsv").write_text("none\n")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 0 and "| Netlist pass proofs | no netlist pass stays | passes |" in text


def test_missing_proof_summary_fails(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    (tmp_path / "equiv" / "release" / "summary.tsv").unlink()
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "no proof summary" in text


# missing report sections

def drop_lines(path, marker):
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if marker not in line]
    assert len(kept) < len(lines), f"{marker!r} not in {path}"
    path.write_text("".join(kept))


MISSING_SECTIONS = [
    ("pnr/S/seed1/crossings.txt", "worst slack, reset", "no worst crossing slack for reset"),
    ("pnr/S/seed1/crossings.txt", "PASS:", "no crossing verdict"),
    ("pnr/F/seed2/nextpnr.log", "Router1 time", "no router time in nextpnr.log"),
    ("pnr/F/seed2/nextpnr.log", "HPWL after legalise", "no legalisation figure in nextpnr.log"),
    ("pnr/F/seed2/nextpnr.log", "Info: \t", "no device utilisation in nextpnr.log"),
    ("pnr/S/seed4/io_budget.txt", "io_budget: done:", "interface delays incomplete"),
    ("pnr/S/seed4/io_budget.txt", "pad to first register", "io_budget.txt lacks camera or SPI delays"),
    ("pnr/S/seed3/timing.txt", "hold violations", "timing.txt lacks clocks or hold"),
    ("pnr/S/seed3/regions.txt", "engine cells inside the boxes", "no count of engine cells in the boxes"),
    ("pnr/S/seed3/regions.txt", "cells inside (", "no box report"),
    ("pnr/S/seed3/regions.txt", "off their locked site", "no count of shell cells off their locked site"),
    ("pnr/shell/pack.txt", "shell_pack: camera3", "no shell_pack line for camera3"),
    ("release/full-S-spread.log", "report: camera 3:", "per-camera report gives 3 cameras, not 4"),
    ("release/full-F-spread.log", "steady window", "steady HyperRAM load of 0 devices, not 4"),
    ("release/full-F-aligned.log", "frame done after", "no copy frame reported"),
    ("release/full-S-aligned.log", "Ethernet frames, largest latency", "no latency line"),
    ("release/full-S-aligned.log", "variant S, case", "no case line"),
    ("release/full-S-dense.log", "longest engine frame allowed", "no frame limit line"),
    ("release/full-F-dense.log", "summary:", "no summary line"),
    ("release/icarus-F.log", "unknown-value check:", "no unknown-value line"),
]


@pytest.mark.parametrize("path,marker,problem", MISSING_SECTIONS)
def test_missing_section_fails(tmp_path, monkeypatch, capsys, path, marker, problem):
    good_release(tmp_path)
    drop_lines(tmp_path / path, marker)
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and problem in text


def test_two_state_run_fails_as_four_state_run(tmp_path, monkeypatch, capsys):
    release = good_release(tmp_path)
    edit(release / "icarus-S.log", "unknown-value check: 2044395 output changes checked, 0 unknown",
         "unknown-value check of the outputs not run, the simulator has two states")
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "two-state run, outputs not checked for unknown values" in text


@pytest.mark.parametrize("name", ["route_status.txt", "timing.txt", "crossings.txt", "regions.txt",
                                  "io_budget.txt", "nextpnr.log"])
def test_missing_run_report_fails(tmp_path, monkeypatch, capsys, name):
    good_release(tmp_path)
    (tmp_path / "pnr" / "F" / "seed3" / name).unlink()
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "seed 3: " in text


def test_missing_netlist_fails(tmp_path, monkeypatch, capsys):
    good_release(tmp_path)
    (tmp_path / "synth" / "F" / "hcnn.json").unlink()
    code, text = summarize(tmp_path, monkeypatch, capsys)
    assert code == 1 and "no netlist of variant F" in text


# the job runner

def run_job(tmp_path, limit, *command):
    subprocess.run([str(ROOT / "flow" / "release_job.sh"), str(tmp_path), "job", str(limit)] + list(command),
                   check=True, capture_output=True, text=True)
    return (tmp_path / "job.status").read_text().split()


def test_job_runner_records_a_pass(tmp_path):
    record = run_job(tmp_path, 10, "echo", "done")
    assert record[:2] == ["exit", "0"]
    assert (tmp_path / "job.log").read_text() == "done\n"


def test_job_runner_records_a_failure(tmp_path):
    assert run_job(tmp_path, 10, "false")[:2] == ["exit", "1"]


def test_job_runner_stops_a_hung_job(tmp_path):
    record = run_job(tmp_path, 1, "sleep", "30")
    assert record[:2] == ["exit", "124"] and record[-1] == "1"
    job_record = release_summary.read_job(tmp_path, "job")
    assert "time-out: stopped at the job limit of 1 s" in job_record["problems"]
