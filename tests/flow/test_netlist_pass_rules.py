# Netlist pass rules on hand-built netlists

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

ROUTED = {
    "TRELLIS_DPR16X4": ("RAD", "WAD", "DI"),
    "MULT18X18D": ("SOURCEA", "SOURCEB", "SIGNEDA", "SIGNEDB"),
    "TRELLIS_FF": ("DI",),
}
CONTROLS = {
    "TRELLIS_DPR16X4": ("WCK", "WRE"),
    "MULT18X18D": ("CLK0",),
    "TRELLIS_FF": ("CLK", "CE", "LSR"),
}
DIRECTIONS = {
    "TRELLIS_DPR16X4": {"DI": "input", "WAD": "input", "RAD": "input", "WCK": "input", "WRE": "input",
                        "DO": "output"},
    "MULT18X18D": {"SOURCEA": "input", "SOURCEB": "input", "SIGNEDA": "input", "SIGNEDB": "input",
                   "CLK0": "input", "A": "input", "P": "output"},
    "TRELLIS_FF": {"CLK": "input", "CE": "input", "LSR": "input", "DI": "input", "M": "input", "Q": "output"},
    "LUT4": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
    "CCU2C": {"A0": "input", "S0": "output"},
}


class Builder:
    def __init__(self):
        self.modules = {}
        self.bit = 10

    def net(self):
        self.bit += 1
        return self.bit

    def module(self, name, top=False):
        self.modules[name] = {"attributes": {"top": "1"} if top else {}, "ports": {}, "cells": {},
                              "netnames": {}}
        return self.modules[name]

    def cell(self, module, name, kind, **connections):
        for port, direction in DIRECTIONS[kind].items():
            if port not in connections and direction == "output":
                connections[port] = [self.net()]
        module["cells"][name] = {
            "hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": {port: DIRECTIONS[kind][port] for port in connections},
            "connections": {port: list(bits) for port, bits in connections.items()},
        }
        return module["cells"][name]

    def write(self, path):
        path.write_text(json.dumps({"modules": self.modules}))
        return path


def run_pass(script, source, out):
    result = subprocess.run([sys.executable, f"flow/{script}", str(source), str(out)], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    return json.loads(out.read_text())


def drivers(module):
    found = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    found[bit] = name
    return found


def sinks(module):
    found = {}
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        for port in sorted(cell["connections"]):
            if cell["port_directions"].get(port) == "input":
                for index, bit in enumerate(cell["connections"][port]):
                    found.setdefault(bit, []).append((name, port, index))
    return found


def routed_constants(module):
    # every routed input tied to 0 or 1, by group of cell type, controls and value
    groups = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in ROUTED:
            continue
        controls = tuple(tuple(cell["connections"].get(port, ())) for port in CONTROLS[kind])
        for port, bits in cell["connections"].items():
            if port.rstrip("0123456789") in ROUTED[kind]:
                for index, bit in enumerate(bits):
                    if bit in ("0", "1"):
                        groups.setdefault((kind, controls, bit), []).append((name, port, index))
    return groups


def constant_luts(module):
    # constant LUT name against the cells and pins it feeds
    driven_by = drivers(module)
    fed = {}
    for bit, pins in sinks(module).items():
        name = driven_by.get(bit)
        if not name or module["cells"][name]["type"] != "LUT4":
            continue
        inputs = [bit for port, bits in module["cells"][name]["connections"].items() if port != "Z" for bit in bits]
        if all(bit == "0" for bit in inputs):
            fed.setdefault(name, []).extend(pins)
    return fed


def constant_netlist(tmp_path):
    build = Builder()
    unit = build.module("unit")
    clock, enable, write = build.net(), build.net(), build.net()

    # RAMs with four, three and four constant address bits
    build.cell(unit, "ram_wide", "TRELLIS_DPR16X4", DI=[build.net() for _ in range(4)],
               WAD=[build.net(), build.net(), "0", "0"], RAD=[build.net(), build.net(), "0", "0"],
               WCK=[clock], WRE=[write])
    build.cell(unit, "ram_narrow", "TRELLIS_DPR16X4", DI=[build.net() for _ in range(4)],
               WAD=[build.net(), build.net(), build.net(), "0"], RAD=[build.net(), build.net(), "0", "0"],
               WCK=[clock], WRE=[build.net()])
    build.cell(unit, "ram_other", "TRELLIS_DPR16X4", DI=[build.net() for _ in range(4)],
               WAD=[build.net(), build.net(), "0", "0"], RAD=[build.net(), build.net(), "0", "0"],
               WCK=[clock], WRE=[build.net()])

    # 30 flip-flops loading zero on one control set, three loading one on another
    for index in range(30):
        build.cell(unit, f"clear_{index:02d}", "TRELLIS_FF", CLK=[clock], CE=[enable], LSR=["0"], DI=["0"])
    for index in range(3):
        build.cell(unit, f"preset_{index}", "TRELLIS_FF", CLK=[clock], CE=[build.net()], LSR=["0"], DI=["1"])

    # seven multipliers on one clock with constant signed and source inputs
    for index in range(7):
        build.cell(unit, f"mult_{index}", "MULT18X18D", CLK0=[clock], SIGNEDA=["1"], SIGNEDB=["1"],
                   SOURCEA=["0"], SOURCEB=["0"], A=[build.net()])

    # a top module whose own RAM keeps its constants
    top = build.module("top", top=True)
    build.cell(top, "top_ram", "TRELLIS_DPR16X4", DI=["0", "0", "0", "0"], WAD=["0", "0", "0", "0"],
               RAD=["0", "0", "0", "0"], WCK=[clock], WRE=[write])
    return build.write(tmp_path / "constants_case.json")


@pytest.fixture
def constants_pair(tmp_path):
    source = constant_netlist(tmp_path)
    before = json.loads(source.read_text())
    after = run_pass("local_constants.py", source, tmp_path / "out.json")
    return before, after


def test_no_routed_constant_group_of_four_is_left(constants_pair):
    _, after = constants_pair
    left = {key: pins for key, pins in routed_constants(after["modules"]["unit"]).items() if len(pins) >= 4}
    print(f"groups of four or more left: {len(left)}")
    assert not left


def test_groups_below_four_keep_the_shared_constant(constants_pair):
    before, after = constants_pair
    small = {key: pins for key, pins in routed_constants(before["modules"]["unit"]).items() if len(pins) < 4}
    assert small, "the case should have groups below four"
    for (_, _, value), pins in small.items():
        for name, port, index in pins:
            print(f"{name}.{port}[{index}] stays on {value}")
            assert after["modules"]["unit"]["cells"][name]["connections"][port][index] == value


def test_every_moved_input_sees_its_value(constants_pair):
    before, after = constants_pair
    unit = after["modules"]["unit"]
    driven_by = drivers(unit)
    moved = 0
    for (_, _, value), pins in routed_constants(before["modules"]["unit"]).items():
        if len(pins) < 4:
            continue
        for name, port, index in pins:
            lut = unit["cells"][driven_by[unit["cells"][name]["connections"][port][index]]]
            assert lut["type"] == "LUT4"
            assert int(str(lut["parameters"]["INIT"]), 2) == (0xFFFF if value == "1" else 0)
            moved += 1
    print(f"{moved} moved inputs checked")
    assert moved == 4 + 4 + 30 + 28


def test_constant_luts_feed_at_most_24_inputs_of_one_group(constants_pair):
    _, after = constants_pair
    unit = after["modules"]["unit"]
    fed = constant_luts(unit)
    assert fed, "the pass should add constant LUTs"
    for name, pins in fed.items():
        kinds = {unit["cells"][cell]["type"] for cell, _, _ in pins}
        controls = {tuple(tuple(unit["cells"][cell]["connections"].get(port, ()))
                          for port in CONTROLS[unit["cells"][cell]["type"]]) for cell, _, _ in pins}
        print(f"{name}: {len(pins)} inputs")
        assert len(pins) <= 24
        assert len(kinds) == 1 and len(controls) == 1


def test_constant_luts_feed_at_most_four_multipliers(constants_pair):
    _, after = constants_pair
    unit = after["modules"]["unit"]
    widest = 0
    for name, pins in constant_luts(unit).items():
        multipliers = {cell for cell, _, _ in pins if unit["cells"][cell]["type"] == "MULT18X18D"}
        widest = max(widest, len(multipliers))
    print(f"most multipliers on one constant LUT: {widest}")
    assert 0 < widest <= 4


def test_top_module_constants_stay(constants_pair):
    before, after = constants_pair
    assert after["modules"]["top"] == before["modules"]["top"]
