# Shell comparison tests

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join("tests", "cases", "shell_compare")


def case(name):
    return os.path.join(CASES, name)


def compare(first, second, placed=None):
    command = [sys.executable, "flow/shell_compare.py", case(first), case(second)]
    if placed:
        command += ["--placed", case(placed[0]), case(placed[1])]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, case("make_cases.py"), "--out", str(tmp_path)], cwd=ROOT, check=True)
    for path in sorted(tmp_path.iterdir()):
        print(f"checking {path.name}")
        assert path.read_text() == open(os.path.join(ROOT, case(path.name))).read()


def test_equal_netlists_pass():
    result = compare("netlist.json", "netlist_same.json")
    assert result.returncode == 0
    assert "netlist: 5 shell cells compared, 0 differ" in result.stdout
    assert "1 in the engine region" in result.stdout
    assert "PASS" in result.stdout


def test_a_changed_lut_function_fails():
    result = compare("netlist.json", "netlist_init.json")
    assert result.returncode == 1
    assert "netlist: 5 shell cells compared, 1 differ" in result.stdout
    assert "parameter: scheduler.start_LUT4_Z: INIT 0110011001100110 -> 1001100110011001" in result.stdout


def test_a_changed_connection_fails():
    result = compare("netlist.json", "netlist_connection.json")
    assert result.returncode == 1
    assert "connection: camera[0].up_LUT4_Z: B variant.engine/done -> network.led_TRELLIS_FF_Q/Q" in result.stdout


def test_equal_placements_pass():
    result = compare("netlist.json", "netlist.json", placed=("placed.json", "placed_same.json"))
    assert result.returncode == 0
    assert "placement: 6 shell cells compared, 0 differ" in result.stdout


def test_a_moved_cell_fails():
    result = compare("netlist.json", "netlist.json", placed=("placed.json", "placed_moved.json"))
    assert result.returncode == 1
    assert "site: scheduler.hold_TRELLIS_FF_Q: X40/Y5/SLICEB.FF0 -> X40/Y6/SLICEB.FF0" in result.stdout


def test_a_moved_packer_cell_fails():
    result = compare("netlist.json", "netlist.json", placed=("placed.json", "placed_packer_moved.json"))
    assert result.returncode == 1
    assert "X41/Y5/SLICEA.K0 -> X42/Y5/SLICEA.K0" in result.stdout


def test_lock_files():
    result = compare("netlist.json", "netlist.json", placed=("lock.json", "lock_same.json"))
    assert result.returncode == 0
    assert "placement: 6 shell cells compared, 0 differ" in result.stdout
    result = compare("netlist.json", "netlist.json", placed=("lock.json", "lock_moved.json"))
    assert result.returncode == 1
    assert "site: scheduler.start_LUT4_Z: X40/Y5/SLICEA.K0 -> X40/Y5/SLICEC.K0" in result.stdout
    result = compare("netlist.json", "netlist.json", placed=("lock.json", "lock_near.json"))
    assert result.returncode == 1
    assert "site: scheduler.start_TRELLIS_FF_Q: X40/Y5/SLICEA.FF0 -> placed near X40/Y5/SLICEA.FF0" in result.stdout


def test_a_missing_or_broken_input_fails():
    result = compare("netlist.json", "no_such_netlist.json")
    assert result.returncode == 2
    assert "FAIL" in result.stdout
    result = compare("netlist.json", "make_cases.py")
    assert result.returncode == 2
    assert "not JSON" in result.stdout
    result = compare("netlist.json", "netlist.json", placed=("placed.json", "no_such_placement.json"))
    assert result.returncode == 2
    result = compare("netlist.json", "netlist.json", placed=("placed.json", "placed_unplaced.json"))
    assert result.returncode == 2
    assert "1 shell cells have no site" in result.stdout
