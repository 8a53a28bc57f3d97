# Shell lock tests

import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def flop(data_port, data_net, lsr=20, site=None):
    cell = {"type": "TRELLIS_FF", "parameters": {},
            "connections": {data_port: [data_net], "CLK": [10], "LSR": [lsr], "Q": [data_net + 100]}}
    if site:
        cell["attributes"] = {"NEXTPNR_BEL": site}
    return cell


def lut(out_net, site=None):
    cell = {"type": "TRELLIS_COMB", "parameters": {}, "connections": {"F": [out_net]}}
    if site:
        cell["attributes"] = {"NEXTPNR_BEL": site}
    return cell


def netlist(cells):
    nets = {f"net{bit}": {"bits": [bit]} for cell in cells.values()
            for bits in cell["connections"].values() for bit in bits}
    return {"modules": {"hcnn_top": {"cells": cells, "netnames": nets}}}


def run_lock(tmp_path, placed_cells, packed_cells):
    placed = tmp_path / "placed.json"
    packed = tmp_path / "packed.json"
    lock = tmp_path / "lock.json"
    placed.write_text(json.dumps(netlist(placed_cells)))
    packed.write_text(json.dumps(netlist(packed_cells)))
    result = subprocess.run([sys.executable, "flow/shell_lock.py", str(placed), str(packed), str(lock)],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, json.loads(lock.read_text()) if lock.exists() else None


# The shell placement paired hub.const with hub.first; the variant's packer
# paired it with hub.second, which the shell placement put in another slice.
PLACED = {
    "hub.const": lut(1, "X10/Y10/SLICEA.K0"),
    "hub.first": flop("DI", 1, site="X10/Y10/SLICEA.FF0"),
    "hub.second": flop("M", 1, site="X12/Y14/SLICEB.FF1"),
}


def test_flop_fed_through_di_swaps_beside_its_lut(tmp_path):
    packed = {"hub.const": lut(1), "hub.first": flop("M", 1), "hub.second": flop("DI", 1)}
    status, lock = run_lock(tmp_path, PLACED, packed)
    assert status == 0
    assert lock["cells"]["hub.second"] == "X10/Y10/SLICEA.FF0"
    assert lock["cells"]["hub.first"] == "X12/Y14/SLICEB.FF1"


def test_same_pairing_is_left_alone(tmp_path):
    packed = {"hub.const": lut(1), "hub.first": flop("DI", 1), "hub.second": flop("M", 1)}
    status, lock = run_lock(tmp_path, PLACED, packed)
    assert status == 0
    assert lock["cells"]["hub.first"] == "X10/Y10/SLICEA.FF0"


def test_other_control_set_places_the_pair_near(tmp_path):
    packed = {"hub.const": lut(1), "hub.first": flop("M", 1, lsr=21), "hub.second": flop("DI", 1)}
    status, lock = run_lock(tmp_path, PLACED, packed)
    assert status == 0
    assert "hub.second" not in lock["cells"] and "hub.const" not in lock["cells"]
    assert {"flop": "hub.second", "lut": "hub.const", "site": "X10/Y10/SLICEA.K0"} in lock["near"]
    assert lock["cells"]["hub.first"] == "X10/Y10/SLICEA.FF0"


def test_partner_fed_through_di_moves_beside_its_own_lut(tmp_path):
    placed = dict(PLACED, **{"hub.other": lut(2, "X10/Y10/SLICEA.K1")})
    packed = {"hub.const": lut(1), "hub.other": lut(2), "hub.first": flop("DI", 2), "hub.second": flop("DI", 1)}
    status, lock = run_lock(tmp_path, placed, packed)
    assert status == 0
    assert lock["cells"]["hub.first"] == "X10/Y10/SLICEA.FF1"
    assert lock["cells"]["hub.second"] == "X10/Y10/SLICEA.FF0"


def test_free_site_beside_the_lut_is_taken(tmp_path):
    placed = {"hub.const": lut(1, "X10/Y10/SLICEA.K0"), "hub.second": flop("M", 1, site="X12/Y14/SLICEB.FF1")}
    packed = {"hub.const": lut(1), "hub.second": flop("DI", 1)}
    status, lock = run_lock(tmp_path, placed, packed)
    assert status == 0
    assert lock["cells"]["hub.second"] == "X10/Y10/SLICEA.FF0"


def carry(out_net, site=None):
    cell = lut(out_net, site)
    cell["parameters"] = {"MODE": "CCU2"}
    return cell


def test_unplaced_flop_of_a_carry_cell_fails(tmp_path):
    others = {f"hub.other{k}": lut(200 + k, f"X{20 + k // 8}/Y30/SLICE{'ABCD'[k % 4]}.K{(k // 4) % 2}")
              for k in range(120)}
    placed = dict(others, **{"hub.count": carry(1, "X10/Y10/SLICEA.K0")})
    packed = dict({name: lut(200 + k) for k, name in enumerate(others)},
                  **{"hub.count": carry(1), "hub.count_q": flop("DI", 1)})
    status, _ = run_lock(tmp_path, placed, packed)
    assert status != 0


def test_carry_cell_beside_another_control_set_fails(tmp_path):
    placed = dict(PLACED, **{"hub.const": carry(1, "X10/Y10/SLICEA.K0")})
    packed = {"hub.const": carry(1), "hub.first": flop("M", 1, lsr=21), "hub.second": flop("DI", 1)}
    status, _ = run_lock(tmp_path, placed, packed)
    assert status != 0
