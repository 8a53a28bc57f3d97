# Interface delay tests

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "io_budget")


def copy_case(tmp_path):
    for name in ("routed.sdf", "nextpnr.log"):
        shutil.copy(os.path.join(CASE, name), tmp_path / name)
    return tmp_path


def run_budget(folder, *extra, counts=("--memories", "1", "--cameras", "1")):
    result = subprocess.run([sys.executable, "flow/io_budget.py", str(folder), *counts, *extra],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def test_committed_case_is_what_its_generator_writes(tmp_path):
    subprocess.run([sys.executable, os.path.join(CASE, "make_case.py"), "--out", str(tmp_path)], check=True)
    for name in ("routed.sdf", "nextpnr.log"):
        assert (tmp_path / name).read_text() == open(os.path.join(CASE, name)).read()


def test_small_run_gives_each_interface_its_delays(tmp_path):
    result = run_budget(copy_case(tmp_path))
    assert result.returncode == 0
    out = result.stdout

    # clock arrival is the PLL or pad net, the buffer and the branch
    assert "write clock: clk_cap from clocks.pll_a/CLKOS, to the buffer 0.150, buffer 0.000, " \
        "buffer to 12 cells 0.000, total 0.150" in out
    assert "read, RWDS later than DQ at the cells by 0.100 to 0.100" in out
    assert "read, checks at the cell: RWDS DI setup 0.100 hold 0.000, DQ none" in out

    # camera: routes of 0.600 to 1.890, clock 0.250 plus a branch of up to 0.020
    assert "pad to register: 0.600 to 1.890 over 18 registers" in out
    assert "clock later than data at the registers, as nextpnr times it: -1.640 to -0.330" in out
    assert "TXC later than data by 0.010 to 0.010" in out
    assert "clock later than data at the cells, as nextpnr times it: 0.500 to 0.524" in out

    # MISO enable: 0.885 + 0.153 + 0.288 + 0.153 + 0.843 at the fastest
    assert "MISO enable: spi_cs_n$tr_io/O to spi_miso$tr_io/T 2.322 to 2.825" in out
    assert "none of the 12 pad cells has a delay in the delay file" in out
    assert "ports without a budget: clk_ref, rst_n" in out

    # receive: 0.550 + 1.5 - 0.050 and 0.574 + 2.5 - 0.050 against data valid 0.5 to 3.5
    assert "budget, PHY delay off: sample 2.000 to 3.024 after the RXC edge at the pins, " \
        "setup margin 1.045, hold margin 0.129" in out
    assert "RGMII receive budget closes on this run's delays" in out


def test_a_pad_missing_from_the_log_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "nextpnr.log", "Info: pin 'cam_data[5]$tr_io' constrained to Bel 'X0/Y0/PIOA'.\n", "")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "FAIL: port cam_data[5] has no placed pad in the nextpnr log" in result.stdout


def test_an_unread_line_of_the_delay_file_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "routed.sdf", "(TIMESCALE 1ps)", "(TIMESCALE 1ps)\n(COND enable)")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "FAIL:" in result.stdout and "cannot parse '(COND enable)'" in result.stdout


def test_a_missing_delay_file_fails(tmp_path):
    folder = copy_case(tmp_path)
    os.remove(folder / "routed.sdf")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "FAIL: cannot read the delay file" in result.stdout


def test_a_run_that_did_not_finish_routing_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "nextpnr.log", "Info: Routing complete.\n", "")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "no 'Routing complete' line" in result.stdout


def test_a_missing_clock_net_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "routed.sdf",
         "(INTERCONNECT \\$gbuf\\$rgmii_rxc\\$TRELLIS_IO_IN/CLKO rgmii_rxd\\[2\\]\\$tr_io\\$IOL/CLK (0:0:0) (0:0:0))\n",
         "")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "FAIL: no net drives rgmii_rxd[2]$tr_io$IOL/CLK in the delay file" in result.stdout


def test_a_camera_bit_through_logic_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "routed.sdf", "camera\\[0\\].port.capture.data_in_TRELLIS_FF_Q_3/M ",
         "spi.spi_miso_oe_LUT4_Z/C ")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "FAIL: pad cam_data[3]$tr_io of port cam_data[3] feeds " \
        "spi.spi_miso_oe_LUT4_Z/C (TRELLIS_COMB), not a register" in result.stdout


def test_transmit_data_on_the_wrong_clock_fails(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "routed.sdf", "\\$gbuf\\$clk_eth/CLKO rgmii_txd\\[1\\]", "\\$gbuf\\$clk_eth90/CLKO rgmii_txd\\[1\\]")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "FAIL: output cell rgmii_txd[1]$tr_io$IOL runs on clk_eth90, the budget needs clk_eth" in result.stdout


def test_the_full_design_counts_are_required(tmp_path):
    result = run_budget(copy_case(tmp_path), counts=())
    assert result.returncode == 1
    assert "FAIL: the run has 1 hr_rwds pads, 4 expected" in result.stdout


def test_the_release_s4_receive_clock_route_fails_on_hold(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "routed.sdf", "CLKI (550:562:574) (550:562:574)", "CLKI (784:865:946) (784:865:946)")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "sample 2.234 to 3.396 after the RXC edge at the pins, setup margin 1.279, hold margin -0.243" \
        in result.stdout
    assert "FAIL: RGMII receive margin below zero with the PHY's RXC delay off: hold -0.243 ns" in result.stdout


def test_a_long_receive_data_net_fails_on_setup(tmp_path):
    folder = copy_case(tmp_path)
    edit(folder / "routed.sdf", "rgmii_rxd\\[1\\]\\$tr_io\\$IOL/PADDI (50:50:50) (50:50:50)",
         "rgmii_rxd\\[1\\]\\$tr_io\\$IOL/PADDI (1100:1150:1200) (1100:1150:1200)")
    result = run_budget(folder)
    assert result.returncode == 1
    assert "FAIL: RGMII receive margin below zero with the PHY's RXC delay off: setup -0.105 ns" in result.stdout
