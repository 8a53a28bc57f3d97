# Read-capture budget and training rule

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import capture_budget  # noqa: E402

POINTS = len(capture_budget.sweep_codes())


def run(*arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "capture_budget.py"), *arguments],
                          capture_output=True, text=True)


def pass_map(rising, falling):
    return [[index in rising for index in range(POINTS)], [index in falling for index in range(POINTS)]]


def test_longest_run_wins_and_sits_at_its_centre():
    passes = pass_map(set(range(2, 14)), set(range(10, 30)))
    assert capture_budget.choose_setting(passes) == (1, 78, 76)


def test_a_tie_goes_to_the_rising_edge_and_then_to_the_lower_run():
    passes = pass_map(set(range(0, 12)) | set(range(18, 30)), set(range(5, 17)))
    assert capture_budget.choose_setting(passes) == (0, 22, 44)


def test_a_run_at_the_end_of_the_range_counts_to_the_last_point():
    passes = pass_map(set(), set(range(POINTS - 15, POINTS)))
    assert capture_budget.choose_setting(passes) == (1, 96, 56)


def test_a_run_shorter_than_the_minimum_fails_the_training():
    passes = pass_map(set(range(0, 10)), set(range(20, 30)))
    assert capture_budget.choose_setting(passes) is None


def test_a_short_pass_map_is_refused():
    with pytest.raises(ValueError):
        capture_budget.choose_setting([[True] * (POINTS - 1), [True] * POINTS])


def test_the_budget_closes_with_the_stated_figures():
    result = run()
    print(result.stdout)
    assert result.returncode == 0
    assert "budget closes" in result.stdout


def test_the_budget_fails_with_a_wide_strobe_skew():
    result = run("--tdss", "1.0", "--tdsh", "1.0")
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_the_training_time_shift_takes_the_margin_down_to_the_stated_figure():
    early, late, _ = capture_budget.window_sides(capture_budget.TDSS, capture_budget.TDSH)
    without = capture_budget.trained_distances(early + late, 0.020, 0.45, training_shift=0.0)
    with_shift = capture_budget.trained_distances(early + late, 0.020, 0.45)
    assert round(capture_budget.margin(min(without[:2])), 3) == 0.176
    assert round(capture_budget.margin(min(with_shift[:2])), 3) == 0.041


def test_the_budget_fails_when_the_sweep_sees_a_larger_shift():
    result = run("--training-shift", "0.25")
    print(result.stdout)
    assert result.returncode == 1
    assert "negative margin" in result.stdout


def model_default(name):
    text = open(os.path.join(ROOT, "sim", "ecp5", "ecp5_models.sv")).read()
    body = text[text.index("module DELAYF"):]
    body = body[:body.index("endmodule")]
    match = re.search(rf"\bint {name} = (\d+);", body)
    assert match, f"DELAYF model has no default {name}"
    return int(match.group(1))


def test_the_delay_model_defaults_are_the_budget_figures():
    assert model_default("tolerance_percent") == round(100 * capture_budget.DELAY_TOLERANCE)
    assert model_default("mismatch_percent") == round(100 * capture_budget.DELAY_MISMATCH_SHARE)
    assert min(capture_budget.STEPS) <= model_default("step_ps") / 1000 <= max(capture_budget.STEPS)
