# RGMII receive clock route lock tests

import os
import subprocess

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "rxc_route")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
FASTEST = [
    "X69/Y0/0_0_JPADDIA_PIO->0_0_JDIA",
    "X69/Y0/0_0_JDIA->0_1_JQ0",
    "X69/Y1/0_0_JQ0->0_0_H01W0100",
    "X68/Y1/1_0_H01W0100->-3_0_H06W0303",
    "X62/Y1/3_0_H06W0303->0_0_H01W0100",
    "X61/Y1/1_0_H01W0100->0_0_JD7",
    "X67/Y0/-6_1_JD7->-67_0_G_JTLQPCLKCIB0",
    "X67/Y0/-67_0_G_JTLQPCLKCIB0->-67_0_G_TDCC1CLKI",
    "X67/Y0/-67_0_G_TDCC1CLKI->-67_0_G_CLKI_TDCC1",
]


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    path = tmp_path_factory.mktemp("rxc") / "design.json"
    print("synthesizing the stand-in", flush=True)
    subprocess.run(["yosys", "-q", "-p", f"synth_ecp5 -top rxc_design -json {path}",
                    os.path.join(CASE, "design.v")], check=True)
    return path


def place_and_route(netlist, folder, *scripts):
    record = folder / "rxc_route.txt"
    command = ["nextpnr-ecp5", *DEVICE, "--lpf", os.path.join(CASE, "pins.lpf"), "--json", str(netlist),
               "--seed", "1", "--pre-route", "flow/rxc_route.py", *scripts,
               "--post-route", "flow/rxc_route.py", "--sdf", str(folder / "routed.sdf")]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                            env={**os.environ, "HCNN_RXC_ROUTE": str(record)})
    print("\n".join(line for line in result.stdout.splitlines() if "route:" in line))
    assert result.returncode == 0, result.stderr[-2000:]
    return record.read_text(), (folder / "routed.sdf").read_text()


def test_the_fastest_route_is_locked_and_kept(netlist, tmp_path):
    record, sdf = place_and_route(netlist, tmp_path)
    pips = [line.split()[1] for line in record.splitlines() if line.startswith("pip ")]
    assert pips == FASTEST

    # the stand-in's buffer lands on TDCC0, whose fastest route is 0.779 ns
    assert "moved $gbuf$rgmii_rxc$TRELLIS_IO_IN from X67/Y0/TDCC0 to X67/Y0/TDCC1" in record
    assert "rxc_route: PASS: rgmii_rxc$TRELLIS_IO_IN routed over the 9 locked pips to X67/Y0/TDCC1, " \
        "0.550 to 0.574 ns" in record
    assert "CLKI (550:562:574) (550:562:574)" in sdf


def test_a_route_other_than_the_locked_one_fails(netlist, tmp_path):
    record, sdf = place_and_route(netlist, tmp_path, "--pre-route", os.path.join(CASE, "release_route.py"))
    assert "rxc_route: FAIL: routed over 8 pips, not the 9 locked ones" in record
    assert "PASS" not in record
    assert "CLKI (784:865:946) (784:865:946)" in sdf
