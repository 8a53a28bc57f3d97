# Filler tests

import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def netlist(path):
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {},
              "cells": {"and": {"type": "LUT4", "parameters": {"INIT": "1000000000000000"}, "attributes": {},
                                "port_directions": {"A": "input", "Z": "output"},
                                "connections": {"A": [2], "Z": [3]}}},
              "netnames": {"a": {"bits": [2]}, "z": {"bits": [3]}}}
    path.write_text(json.dumps({"modules": {"top": module}}))
    return path


def run(tmp_path, plan):
    (tmp_path / "plan.json").write_text(json.dumps(plan))
    result = subprocess.run([sys.executable, "flow/fillers.py", str(netlist(tmp_path / "in.json")),
                             str(tmp_path / "plan.json"), str(tmp_path / "out.json")],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    return result.returncode


def test_fillers_are_added_without_nets(tmp_path):
    plan = {"count": 3, "areas": {"boxes": {"sites": 3, "need": 0, "fillers": 3}}}
    assert run(tmp_path, plan) == 0
    module = json.loads((tmp_path / "out.json").read_text())["modules"]["top"]
    fillers = [name for name in module["cells"] if name.startswith("$filler$")]
    assert sorted(fillers) == ["$filler$0", "$filler$1", "$filler$2"]
    assert all(module["cells"][name]["connections"] == {} for name in fillers)
    assert module["cells"]["and"]["connections"] == {"A": [2], "Z": [3]}
    assert set(module["netnames"]) == {"a", "z"}


def test_plan_without_count_fails(tmp_path):
    assert run(tmp_path, {"areas": {}}) == 1
