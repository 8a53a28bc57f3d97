# Dense budget tests

import subprocess
import sys
from pathlib import Path

import pytest

import budget
import hcnn

LARGE = (3, 5, 7, 8, 9, 10, 11, 13)


def test_budget_beside_model():
    assert Path(budget.__file__).resolve().parent == Path(hcnn.__file__).resolve().parent.parent


@pytest.mark.parametrize("name, layers, frame", [("S", 53.95, 54.09), ("F", 58.05, 58.19)])
def test_sparse_frame(name, layers, frame):
    assert budget.variant_budget(name)["layer_time"] * 1e3 == pytest.approx(layers, abs=0.005)
    assert budget.variant_budget(name)["frame"] * 1e3 == pytest.approx(frame, abs=0.005)
    assert budget.variant_budget(name, ())["frame"] == budget.variant_budget(name)["frame"]


@pytest.mark.parametrize("name", ["S", "F"])
def test_two_trainings_in_a_frame(name):
    # one at the frame's start and one a camera period later, 70 us each
    result = budget.variant_budget(name)
    assert result["trainings"] == 2
    assert result["frame"] - result["layer_time"] == pytest.approx(140e-6, rel=1e-9)


def test_third_training_past_two_periods():
    # F with pairs 2, 4, 7 and 13 dense runs its layers for more than 66.7 ms
    result = budget.variant_budget("F", (2, 4, 7, 13))
    assert result["layer_time"] > 2 / budget.CAMERA_RATE
    assert result["trainings"] == 3
    assert result["frame"] - result["layer_time"] == pytest.approx(210e-6, rel=1e-9)


@pytest.mark.parametrize("name", ["S", "F"])
def test_dense_doubles_pointwise_cycles(name):
    base = budget.reference(name)
    for number in budget.dense_pairs(name):
        assert base["dense"][number]["pw_cycles"] == 2 * base["sparse"][number]["pw_cycles"]
        assert base["dense"][number]["dw_cycles"] == base["sparse"][number]["dw_cycles"]


def test_dense_weight_image():
    layers = hcnn.reference_network("S")

    # pair 7: 4,096 depthwise bytes and 26 blocks of 40 + 50 * 64 bytes
    assert budget.weight_image(layers[7]) == hcnn.weight_bytes(layers[7]) == 46_736
    assert budget.weight_image(layers[7], True) == 4_096 + 26 * 3_240 == 88_336

    # pair 13 grows by 52 blocks of 128 records
    assert budget.weight_image(layers[13], True) - budget.weight_image(layers[13]) == 52 * 128 * 25


def test_dense_cache_rule():
    layers = hcnn.reference_network("S")

    # 13 blocks of 34 slots fit a half, 13 blocks of 66 do not
    assert budget.cached(layers[4], True)
    assert budget.cached(layers[5])
    assert not budget.cached(layers[5], True)
    assert not budget.reference("S")["dense"][5]["cached"]


@pytest.mark.parametrize("name", ["S", "F"])
def test_frame_adds_per_layer(name):
    base = budget.reference(name)
    sparse = budget.variant_budget(name)["layer_time"]
    chosen = (2, 4, 7, 13)
    added = sum(base["dense"][n]["time"] - base["sparse"][n]["time"] for n in chosen)
    assert budget.variant_budget(name, chosen)["layer_time"] == pytest.approx(sparse + added, rel=1e-12)


def test_two_large_pairs():
    assert budget.dense_budget("S", (7, 13))["fits"]
    assert budget.dense_budget("S", (1, 2, 7, 8))["fits"]
    assert not budget.dense_budget("S", (7, 8, 9))["fits"]
    for first in LARGE:
        for second in LARGE:
            if first < second:
                assert not budget.dense_budget("F", (first, second))["fits"], (first, second)


def test_deadline_binds_in_s():
    result = budget.dense_budget("S", (3, 6, 7))
    assert result["frame"] * (1 + budget.RESERVE) + budget.variant_budget("S")["output"] < budget.FRAME_PERIOD
    assert len(result["misses"]) == 1 and "deadline" in result["misses"][0]


def test_queued_results_bind_in_f():
    # pairs 1, 2, 4 and 6 fit the period alone and the deadline, not the
    # period once both copies' results wait to be read
    result = budget.dense_budget("F", (1, 2, 4, 6))
    assert result["frame"] * (1 + budget.RESERVE) < budget.FRAME_PERIOD
    assert len(result["misses"]) == 1 and "queued results" in result["misses"][0]
    assert not budget.dense_budget("F", (3,))["fits"]
    assert budget.dense_budget("F", (5,))["fits"]
    assert not budget.dense_budget("F", (1, 2, 5))["fits"]


@pytest.mark.parametrize("name, number, added", [("F", 1, 0.90), ("F", 2, 0.31), ("S", 2, 0.31)])
def test_measured_overlap_loss(name, number, added):
    # the engine runs' cost of a dense pair whose stages take turns
    base = budget.reference(name)
    cost = base["dense"][number]["time"] - base["sparse"][number]["time"]
    assert cost * 1e3 == pytest.approx(added, abs=0.005)
    assert base["dense"][number]["bound"] == "measured"


def test_wait_limit():
    # 100 ms less the frame with its reserve and less the queued results, at most 30 ms
    result = budget.variant_budget("F", (3, 5, 7))
    expected = budget.DEADLINE - result["frame"] * (1 + budget.RESERVE) - result["output_busy"]
    assert result["wait_limit"] == pytest.approx(expected)
    assert 0.020 < result["wait_limit"] < 0.026
    assert budget.variant_budget("S")["wait_limit"] == budget.WAIT_LIMIT


@pytest.mark.parametrize("name, largest, count", [("S", (1, 2, 3, 4, 6), 61), ("F", (1, 2, 4), 13)])
def test_largest_sets(name, largest, count):
    sets = budget.largest_dense_sets(name)
    assert sets[0] == largest
    assert len(sets) == count
    assert all(len(dense) <= len(largest) for dense in sets)
    pairs = budget.dense_pairs(name)
    for dense in sets:
        assert budget.dense_budget(name, dense)["fits"]
        for extra in set(pairs) - set(dense):
            assert not budget.dense_budget(name, dense + (extra,))["fits"], (dense, extra)


@pytest.mark.parametrize("name", ["S", "F"])
def test_device_loads(name):
    sparse = budget.dense_budget(name, ())
    dense = budget.dense_budget(name, (13,))
    added = dense["weights"] - sparse["weights"]
    assert added / 1e6 == pytest.approx(4.99, abs=0.005)
    for device, load in dense["loads"].items():
        expected = 0 if device == "even device" else added
        assert load - sparse["loads"][device] == pytest.approx(expected)


def test_weight_area():
    every = budget.dense_budget("S", budget.dense_pairs("S"))
    assert every["weight_area"] == 1_051_136
    assert any("weight" in miss for miss in every["misses"])
    assert budget.dense_budget("S", ())["weight_area"] == 552_576


@pytest.mark.parametrize("dense", [(0,), (14,), (-1,), ("7",), (True,), (7, 7), (7.0,)])
def test_bad_sets_refused(dense):
    with pytest.raises(ValueError):
        budget.dense_budget("S", dense)


def test_conv1_never_dense():
    variant = hcnn.VARIANTS["S"]
    conv1 = hcnn.reference_network("S")[0]
    with pytest.raises(ValueError):
        budget.layer_budget(conv1, variant, 130e6, dense=True)


def run_budget(*arguments):
    return subprocess.run([sys.executable, budget.__file__, *arguments], capture_output=True, text=True,
                          timeout=120)


def test_command_line():
    result = run_budget("--dense", "1,2,4")
    assert result.returncode == 0, result.stderr
    assert "PASS: the set fits variants S and F" in result.stderr

    result = run_budget("--dense", "7,13")
    assert result.returncode == 1
    assert "FAIL: variant F: frame 66.49 ms" in result.stderr
    assert "FAIL: variant S" not in result.stderr

    result = run_budget("--variant", "S", "--dense", "0")
    assert result.returncode == 1
    assert "FAIL: layer 0 of variant S is not a depthwise-pointwise pair" in result.stderr

    result = run_budget("--dense", "seven")
    assert result.returncode == 2
