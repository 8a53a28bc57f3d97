# Interface budgets from a routed run

The interface budgets of `doc/timing.rst` were calculations on figures from
the Trellis timing database and on assumptions. They now take the delays of
the routed nets at the pins from the one routed full-device run there is:
variant F, run t2, seed 1, on the netlist of commit d13d6b8
(`runs/2026-12-22-full-device-shell-locked`). `flow/io_budget.py` read its
`routed.sdf` and `nextpnr.log` (commit ac08508 of the script) and printed
`io_budget_F_t2_seed1.txt` in 23 s. The routed netlist was not loaded again,
and the run's `report.json` was not needed, because the delay file carries
every net.

## What nextpnr gives

Some lines of the output:

    io_budget: 148 pads placed, routing complete, nextpnr version not in the log
    io_budget:   write clock: clk_cap from clocks.pll_a/CLKOS, to the buffer 0.150, buffer 0.000, buffer to 12 cells 0.000, total 0.150
    io_budget:   read, RWDS later than DQ at the cells by 0.100 to 0.100, clock skew between the cells 0.000
    io_budget:   read, checks at the cell: RWDS DI setup 0.100 hold 0.000, DQ none
    io_budget:   pad buffers: none of the 12 pad cells has a delay in the delay file
    io_budget: cameras, all: pad to register 0.508 to 3.296, clock to register 0.250, clock later than data -3.046 to -0.258
    io_budget:   rgmii_rxc$tr_io/O to $gbuf$rgmii_rxc$TRELLIS_IO_IN/CLKI: 0.550 to 0.574
    io_budget:   MISO enable: spi_cs_n$tr_io/O to spi_miso$tr_io/T 2.322 to 2.825

nextpnr times the nets from a pad or PLL to a global buffer, the nets between
pads, I/O cells and fabric registers, and the fabric registers themselves.
It gives the global buffers and every net from them to a cell 0 ns, so the
clock-to-cell delays that it prints are those of the net into the buffer
alone (0.150 ns from each PLL output, 0.250 ns from each PCLK pad, 0.550 to
0.574 ns from the RXC pad). It gives every I/O cell a setup of 0.1 ns, a hold
of 0 and a clock to output of 0.5 ns whatever its mode, writes no delay for a
pad cell and does not time the PLLs. The budgets therefore keep the Trellis
figures for the I/O cells and pad buffers, and assumed figures for the global
network (1.5 to 2.5 ns from buffer to cell, ±0.05 ns of skew) and the PLL's
duty, jitter and phase error.

The RXC clock reached its global buffer (`TDCC1`, top edge) through general
wiring from the pad's fabric input, not over the pin's dedicated clock input,
as the routing of the net in `routed.json` shows. The camera clocks took
their pins' dedicated inputs to the left and right buffers.

## Budgets before and after

Margins in ns, setup (or early) first, then hold (or late).

| Interface | Before | After | From the routed run | Still assumed or from Trellis |
|---|---|---|---|---|
| HyperRAM write | 0.90, 0.90 | 0.90, 0.90 | clock to pad 0.250 on every pin, no CK-to-DQ skew | PLL duty and jitter, cell skew, output mismatch, board skew, tIS and tIH (assumed), ODDRX1F and buffers (Trellis) |
| HyperRAM read | −0.502, −0.852 | −0.402, −0.952 | 0.050 pad to cell on every pin, 0.100 more through the RWDS delay | DELAYG step and tolerance, duty, jitter, skews (assumed), IDDRX1F (Trellis) |
| RGMII transmit | 0.50, 0.10 | 0.50, 0.10 | clock to pad 0.250 for TXC and data | PLL phase error and network skew, mismatch, board, PHY setup and hold (assumed) |
| RGMII receive, PHY RXC delay off | 0.59, 0.70 | 1.04, 0.13 | 0.550 to 0.574 pad to buffer, 0.050 pad to cell | network 1.5 to 2.5, PHY output timing, board skew, pin mismatch (assumed), IDDRX1F (Trellis) |
| RGMII receive, PHY RXC delay on | 2.29, −1.60 | 2.74, −2.17 | as above | as above |
| Camera input | 2.81, 0.38 | 1.26, 0.34 | data pad to register 0.508 to 3.296, PCLK pad to buffer 0.250, register setup 0 and hold 0.231 | deserializer timing, network 1.5 to 2.5, board skew (assumed), input buffer mismatch (Trellis) |
| SPI, MOSI | 39.8, 19.7 (sample window only) | 39.62, 19.55 | SCLK and MOSI pad to flop, flop hold | host skew and SCLK limit, pin mismatch (assumed) |
| SPI, MISO | 27.0, 38.0 | 24.28, 39.55 | clock to Q 0.329 to 0.395, register to pad 0.966 to 1.183 | host setup and hold, clock skew (assumed), LVCMOS33 buffers (Trellis) |

The read-capture budget of the build stays negative, now by 0.10 ns more on
its late side, because the net from the `DELAYG` back into the RWDS cell adds
0.100 ns that the DQ inputs do not have. The camera setup margin fell by
1.55 ns, because the routed data nets reach 3.3 ns (camera 3) where 0.3 to
1.5 ns had been assumed. The RGMII receive closes only with the PHY's RXC delay
off. The design writes nothing over MDIO at start-up, so the pin and bank plan
now states that strap as a board requirement with its arithmetic, and says
that a board or host that turns the delay on is outside the budget. Its hold
margin of 0.13 ns rests on the upper end of the assumed network delay.

The earlier budgets took the 1.5 to 2.5 ns from pad to cell. They are now
taken from the global buffer to the cell, with the routed net into the buffer
added on top, which is the cautious reading for the hold side of the input
budgets.

## Check of the script

`make test-flow` runs ten tests of the script on a small run written by
`tests/cases/io_budget/make_case.py` (one HyperRAM, one camera, RGMII, SPI),
38 flow tests in all, passing in 13 s. Eight are bad inputs, each of which
must fail with its message: a pad missing from the log, an unparsed line of
the delay file, a missing delay file, a log without `Routing complete`, a
register without its clock net, a camera bit that feeds a LUT, RGMII data on
`clk_eth90`, and the full design's counts of four HyperRAMs and four cameras
on the small run. For example:

    io_budget: FAIL: port cam_data[5] has no placed pad in the nextpnr log

## Not done

- No routed run of S, and no run of a netlist after commit d13d6b8, was read.
  The r11 runs did not finish routing. The camera data nets and the RXC route
  are the router's, so the next run can move the camera and RGMII receive
  margins.
- `flow/pnr.sh` does not run the script yet, so each routed run needs it run
  by hand.
- The budget of the unbuilt 1.25 ns capture design was not redone. The
  interface timing document gives what a 0.100 ns RWDS net would do to it.
- MDC, MDIO, the PHY reset and interrupt, the host interrupt, the HyperRAM
  reset, the reference clock and the pin reset have no budget.
- Every assumed figure of the tables still waits for the data sheets of the
  ECP5, the HyperRAM, the deserializers and the PHY.
