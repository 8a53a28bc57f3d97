# Netlist pass equivalence tests

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MODULE = "engine_copy_case$netlist_case.copy"


@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    folder = tmp_path_factory.mktemp("equivalence")
    script = ("read_slang tests/cases/netlist/netlist_case.sv --top netlist_case --best-effort-hierarchy; "
              "hierarchy -top netlist_case; "
              "setattr -mod -set keep_hierarchy 1 engine_copy_case*; "
              f"synth_ecp5 -nowidelut -top netlist_case -json {folder / 'yosys.json'}")
    subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True)
    for script, source, out in (("dead_carry.py", "yosys.json", "carry.json"),
                                ("local_constants.py", "carry.json", "constants.json")):
        subprocess.run([sys.executable, f"flow/{script}", str(folder / source), str(folder / out)], cwd=ROOT,
                       check=True)
    return folder


def check(before, after, *modules):
    result = subprocess.run([sys.executable, "flow/equiv_passes.py", str(before), str(after), *modules,
                             "--limit", "300"], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def planted(netlists, name, change, source="carry.json"):
    design = json.loads((netlists / source).read_text())
    change(design["modules"][MODULE])
    path = netlists / name
    path.write_text(json.dumps(design))
    return path


def release(netlists, tmp_path, *arguments):
    result = subprocess.run([sys.executable, "flow/equiv_release.py", "--out", str(tmp_path), "--limit", "300",
                             *arguments], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_dead_carry_pass_is_equivalent(netlists):
    result = check(netlists / "yosys.json", netlists / "carry.json")
    assert result.returncode == 0
    assert f"{MODULE}: proved" in result.stdout
    assert "netlist_case: proved" in result.stdout
    assert "0 and 1 open outputs" in result.stdout


def test_constant_pass_is_equivalent(netlists):
    result = check(netlists / "carry.json", netlists / "constants.json", MODULE)
    assert result.returncode == 0
    assert f"{MODULE}: proved" in result.stdout


def test_constant_of_the_wrong_value_fails(netlists):
    # every LUT that the constant pass added, set to the other value
    def flip(module):
        before = json.loads((netlists / "carry.json").read_text())["modules"][MODULE]["cells"]
        for name, cell in module["cells"].items():
            if name not in before and cell["type"] == "LUT4":
                cell["parameters"]["INIT"] = "1" * 16 if int(str(cell["parameters"]["INIT"]), 2) == 0 else "0" * 16

    result = check(netlists / "carry.json", planted(netlists, "wrong_constant.json", flip, "constants.json"), MODULE)
    assert result.returncode != 0
    assert f"{MODULE}: failed" in result.stdout


def test_read_carry_left_open_fails(netlists):
    # the comparison's carry out, which its result reads
    def open_read_carry(module):
        read = {bit for cell in module["cells"].values() for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input" for bit in bits}
        chain = next(cell for cell in module["cells"].values() if cell["type"] == "CCU2C"
                     and isinstance(cell["connections"]["COUT"][0], int) and cell["connections"]["COUT"][0] in read)
        chain["connections"]["COUT"] = ["x"]

    result = check(netlists / "yosys.json", planted(netlists, "open_carry.json", open_read_carry), MODULE)
    assert result.returncode != 0
    assert f"{MODULE}: failed" in result.stdout


def test_other_lut_function_fails(netlists):
    def flip(module):
        lut = next(cell for name, cell in sorted(module["cells"].items()) if cell["type"] == "LUT4"
                   and len(set(str(cell["parameters"]["INIT"]))) > 1)
        init = str(lut["parameters"]["INIT"])
        lut["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in init)

    result = check(netlists / "yosys.json", planted(netlists, "other_lut.json", flip), MODULE)
    assert result.returncode != 0
    assert f"{MODULE}: failed" in result.stdout


# A flip-flop that starts set where it started clear differs in the first
# cycles only, so the proof must start from the initial state.
def test_other_initial_value_fails(netlists):
    def preset(module):
        flop = next(cell for name, cell in sorted(module["cells"].items())
                    if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("REGSET") == "RESET"
                    and "CE" not in cell["connections"])
        flop["parameters"]["REGSET"] = "SET"

    result = check(netlists / "yosys.json", planted(netlists, "other_start.json", preset), MODULE)
    assert result.returncode != 0
    assert f"{MODULE}: failed" in result.stdout


def test_lost_multiplier_fails(netlists):
    def drop(module):
        del module["cells"][next(name for name, cell in module["cells"].items() if cell["type"] == "MULT18X18D")]

    result = check(netlists / "yosys.json", planted(netlists, "lost_multiplier.json", drop), MODULE)
    assert result.returncode != 0
    assert "missing after the pass" in result.stdout


def test_release_summary_has_a_line_per_module(netlists, tmp_path):
    result = release(netlists, tmp_path, "--pair", "carry", "S", str(netlists / "yosys.json"),
                     str(netlists / "carry.json"))
    assert result.returncode == 0
    lines = [line.split("\t") for line in (tmp_path / "summary.tsv").read_text().splitlines()]
    assert sorted(line[2] for line in lines) == sorted([MODULE, "netlist_case"])
    assert all(line[0] == "carry" and line[1] == "S" and line[3] == "proved" and line[4].isdigit()
               for line in lines)


def test_module_alike_in_two_variants_is_proved_once(netlists, tmp_path):
    result = release(netlists, tmp_path, "--pair", "carry", "S", str(netlists / "yosys.json"),
                     str(netlists / "carry.json"), "--pair", "carry", "F", str(netlists / "yosys.json"),
                     str(netlists / "carry.json"))
    assert result.returncode == 0
    lines = [line.split("\t") for line in (tmp_path / "summary.tsv").read_text().splitlines()]
    assert sorted((line[1], line[2]) for line in lines) == [("shell", MODULE), ("shell", "netlist_case")]


def test_release_without_a_pass_writes_none(netlists, tmp_path):
    result = release(netlists, tmp_path)
    assert result.returncode == 0
    assert (tmp_path / "summary.tsv").read_text() == "none\n"


def test_planted_rewrite_fails_the_release(netlists, tmp_path):
    result = release(netlists, tmp_path, "--plant", MODULE, "--pair", "carry", "S",
                     str(netlists / "yosys.json"), str(netlists / "carry.json"))
    assert result.returncode != 0
    assert (tmp_path / "summary.tsv").read_text().split("\t")[3] == "failed"


def test_missing_netlist_fails_the_release(netlists, tmp_path):
    result = release(netlists, tmp_path, "--pair", "carry", "S", str(netlists / "yosys.json"),
                     str(tmp_path / "absent.json"))
    assert result.returncode != 0
    assert "not found" in result.stdout


def test_proof_out_of_time_fails_the_release(netlists, tmp_path):
    result = subprocess.run([sys.executable, "flow/equiv_release.py", "--out", str(tmp_path), "--limit", "1",
                             "--pair", "carry", "S", str(netlists / "yosys.json"), str(netlists / "carry.json")],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode != 0
    assert "\ttimeout\t" in (tmp_path / "summary.tsv").read_text()


def test_planted_rewrite_opens_a_connected_carry():
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    import equiv_release
    module = {"cells": {
        "a_open": {"type": "CCU2C", "port_directions": {"COUT": "output", "CIN": "input"},
                   "connections": {"COUT": ["x"], "CIN": ["x"]}},
        "b_read": {"type": "CCU2C", "port_directions": {"COUT": "output", "CIN": "input"},
                   "connections": {"COUT": [7], "CIN": [3]}},
        "c_user": {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                   "connections": {"A": [7], "Z": [8]}}}}
    assert equiv_release.open_read_carry(module) == "b_read"
    assert module["cells"]["b_read"]["connections"]["COUT"] == ["x"]
