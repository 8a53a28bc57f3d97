# Netlist pass tests

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import local_constants  # noqa: E402


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    path = tmp_path_factory.mktemp("netlist") / "case.json"
    script = ("read_slang tests/cases/netlist/netlist_case.sv --top netlist_case --best-effort-hierarchy; "
              "hierarchy -top netlist_case; "
              "setattr -mod -set keep_hierarchy 1 engine_copy_case*; "
              f"synth_ecp5 -nowidelut -top netlist_case -json {path}")
    subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True)
    return path


def run_pass(script, source, out):
    result = subprocess.run([sys.executable, f"flow/{script}", str(source), str(out)], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def case_module(design):
    return next(module for name, module in design["modules"].items() if name.startswith("engine_copy_case"))


def drivers(module):
    found = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    found[bit] = (name, port)
    return found


def test_constants_move_to_local_drivers_of_the_same_value(netlist, tmp_path):
    before = case_module(json.load(open(netlist)))
    moved = local_constants.constant_sinks(before)
    assert len(moved) >= 4, "the four-deep RAM should have constant address bits"

    out = tmp_path / "out.json"
    assert run_pass("local_constants.py", netlist, out).returncode == 0
    after = case_module(json.load(open(out)))
    assert not local_constants.wide_groups(local_constants.constant_sinks(after))
    driven_by = drivers(after)
    for _, cell, port, index, value in moved:
        bit = after["cells"][cell]["connections"][port][index]
        driver = after["cells"][driven_by[bit][0]]
        assert driver["type"] == "LUT4"
        assert driver["parameters"]["INIT"] == value * 16


@pytest.mark.parametrize("script", ["local_constants.py", "dead_carry.py"])
def test_netlist_without_top_fails(tmp_path, script):
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps({"modules": {"unit": {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}}}))
    result = run_pass(script, bad, tmp_path / "out.json")
    assert result.returncode != 0
    assert "expected one top module" in result.stdout


def test_constant_left_behind_fails(netlist, tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(local_constants, "localize", lambda module: (0, 0))
    monkeypatch.setattr(sys, "argv", ["local_constants.py", str(netlist), str(tmp_path / "out.json")])
    assert local_constants.main() == 1
    assert "constant inputs left" in capsys.readouterr().out


def test_only_unread_carry_outputs_are_opened(netlist, tmp_path):
    out = tmp_path / "carry.json"
    result = run_pass("dead_carry.py", netlist, out)
    assert result.returncode == 0
    assert "1 carry outputs left unconnected" in result.stdout

    # the counter's last carry is opened, the comparison's stays
    before = case_module(json.load(open(netlist)))
    after = case_module(json.load(open(out)))
    read = {bit for cell in before["cells"].values() for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == "input" for bit in bits}
    for name, cell in before["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        carry = cell["connections"]["COUT"][0]
        opened = after["cells"][name]["connections"]["COUT"] == ["x"]
        assert opened == (carry not in read), name
    assert sum(1 for cell in after["cells"].values() if cell["connections"].get("COUT") == ["x"]) == 1


def test_carry_output_on_a_port_stays(tmp_path):
    design = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"carry": {"direction": "output", "bits": [5]}},
        "cells": {"chain": {"type": "CCU2C", "port_directions": {"CIN": "input", "COUT": "output"},
                            "connections": {"CIN": [2], "COUT": [5]}}},
        "netnames": {}}}}
    source, out = tmp_path / "port.json", tmp_path / "port_out.json"
    source.write_text(json.dumps(design))
    assert run_pass("dead_carry.py", source, out).returncode == 0
    assert json.load(open(out))["modules"]["top"]["cells"]["chain"]["connections"]["COUT"] == [5]
