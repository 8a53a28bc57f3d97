# RGMII receive clock on a locked route

In the release of commit e58f079 the net from the `rgmii_rxc` pad (D11,
PCLKT1_1, `X69/Y0/PIOA`) to its global buffer took 0.550 to 0.574 ns in seven
runs and 0.784 to 0.946 ns in S seed 4. The release's `io_budget.txt` of S
seed 4:

    io_budget:   rgmii_rxc$tr_io/O to $gbuf$rgmii_rxc$TRELLIS_IO_IN/CLKI: 0.784 to 0.946

## Cause

Both runs end in the same buffer (`TDCC1`) through the same fabric entry
(`X61/Y1/JD7` into `G_JTLQPCLKCIB0`), but they reach it over different
general wires in row 1. The `ROUTING` attribute of the net in `routed.json`:

| Run | Pips from `X69/Y1/JQ0` to `X61/Y1/JD7` | Delay (ns) |
|---|---|---|
| S seed 1 | `H01W0100`, `H06W0303`, `H01W0100` | 0.550 to 0.574 |
| S seed 4 | `H06W0003`, `H02W0001` | 0.784 to 0.946 |

A search of nextpnr's device graph (under `--pre-route` on a stand-in
netlist) found no pip from the pad into its own dedicated clock wire. The
pad's output `JPADDIA_PIO` drives only `JDIA`, the `SIOLOGIC`, two reference
clock inputs at `X125/Y4` and the input `A` of the tile's `DLLDELD`. The dedicated
path (`JPADDI` to `JINCK` to `G_JPCLKT11` to `TDCC3`, `TDCC6` or `TDCC8`)
starts behind the `DLLDELD`, and `X69/Y0/JPADDI` has no driver in the graph,
while the left and right PCLK pads (the camera clocks) have a pip into
theirs and reach their buffers in 0.250 ns. Without a `DLLDELD`, whose delay
nextpnr does not time, the router takes general wiring and picks the route
anew in every run. The fastest route in the graph reaches `TDCC1`, `TDCC2` or
`TDCC8` in nine pips and 0.550 to 0.574 ns, which is the route of S seed 1.
The next best buffers (`TDCC0`, `TDCC4`, `TDCC9`) are 0.779 ns away.

## Fix

`flow/rxc_route.py` runs in `flow/pnr.sh` as `--pre-route` and again as
`--post-route`. Before routing it searches from the pad's wire to the inputs
of the free global buffers by slow delay, then fast delay, then pip count,
takes the first buffer by name among the fastest, moves the buffer there if
the packer placed it elsewhere, and binds the route with locked strength. No
bel pin lies on any wire of the route, so the lock cannot block a placed
cell. After routing it walks back from the buffer over the net's pips and
writes PASS only when they are exactly the locked ones and the net holds no
other wire. `pnr.sh` fails a run without that PASS.

`flow/io_budget.py` now works out the RGMII receive budget of every run from
its own pad-to-buffer and data nets with the other figures of the interface
timing document (RGMII receive, PHY delay off) and fails the run when either
margin is negative. On the release's folders:

    S seed 1: io_budget:   budget, PHY delay off: sample 2.000 to 3.024 after the RXC edge at the pins, setup margin 1.045, hold margin 0.129
    S seed 1: io_budget: RGMII receive budget closes on this run's delays        (exit 0)
    S seed 4: io_budget:   budget, PHY delay off: sample 2.234 to 3.396 after the RXC edge at the pins, setup margin 1.279, hold margin -0.243
    S seed 4: io_budget: FAIL: RGMII receive margin below zero with the PHY's RXC delay off: hold -0.243 ns   (exit 1)

The other six release runs pass with S seed 1's figures.

## Shell alone

`make synth VARIANT=S && make synth-shell && make shell-place`, then
`PNR_FILLERS=0 PNR_TAG=alone_ flow/pnr.sh shell 1` and `... shell 2` side by
side, static placer, router1, one thread each, on a machine shared with
other place-and-route runs. Both runs exited 0, the first `pnr.sh` runs of
the shell alone to do so since the crossing check took S's rows.

    rxc_route: locked 9 pips, 0.550 to 0.574 ns
    rxc_route: PASS: rgmii_rxc$TRELLIS_IO_IN routed over the 9 locked pips to X67/Y0/TDCC1, 0.550 to 0.574 ns
    (INTERCONNECT rgmii_rxc\$tr_io/O \$gbuf\$rgmii_rxc\$TRELLIS_IO_IN/CLKI (550:562:574) (550:562:574))

The packer had already put the buffer on `TDCC1`, so it was not moved. The
net's `ROUTING` attribute is the same in both `routed.json` files, every pip
at strength 5 (locked).

| Clock | Seed 1 | Seed 2 |
|---|---|---|
| `clk_ctl` 50 | 77.68 | 78.39 |
| `clk_mem` 100 | 103.92 | 106.67 |
| `clk_cap` 200 | 239.52 | 238.95 |
| `clk_eng` 90 | 110.08 | 112.70 |
| `clk_eth` 125 | 144.36 | 145.22 |
| `rgmii_rxc` 125 | 220.31 | 220.95 |
| camera clocks 74.25 | 188.89 to 241.60 | 188.89 to 234.25 |
| router time | 1,662 s | 1,740 s |

MHz from `flow/timing_report.py`, hold violations 0 in both. The crossing
check passed with 0 failures and every shell cell lay in its box.

## Before and after

| | Release, seven runs | Release, S seed 4 | Locked route |
|---|---|---|---|
| Pad to buffer (ns) | 0.550 to 0.574 | 0.784 to 0.946 | 0.550 to 0.574 |
| Sample after the RXC edge (ns) | 2.000 to 3.024 | 2.234 to 3.396 | 2.000 to 3.024 |
| Setup margin, PHY delay off (ns) | 1.045 | 1.279 | 1.045 |
| Hold margin, PHY delay off (ns) | 0.129 | −0.243 | 0.129 |

## Tests

`tests/flow/test_rxc_route.py` places and routes a stand-in
(`tests/cases/rxc_route`, the RXC pad on D11 and four data pins) with the
lock. The packer puts its buffer on `TDCC0`, so the test also covers the
move to `TDCC1`. A second run binds the release's S seed 4 route after the
lock (`release_route.py`), and the check writes "FAIL: routed over 8 pips,
not the 9 locked ones" while the delay file shows 0.784 to 0.946 ns.
`tests/flow/test_io_budget.py` checks the margins of its case and fails it
with the S seed 4 pad-to-buffer delay (hold −0.243 ns) and with a data net
of 1.2 ns (setup −0.105 ns). `pytest tests/flow` without the equivalence
tests: 122 passed, 2 expected failures.

## Not run

No full-device S or F run has used the lock yet, since each takes 1.5 to 2
hours to route. The release runs put the buffer on `TDCC1`, where the lock
binds the route that seven of them found, so the other nets there lose only
three general wires and one CIB input in row 1 and one fabric entry. `pnr.sh`'s branch that fails a run
on a missing PASS was not reached in a real run. Neither was the buffer
move, except on the stand-in. The dedicated path through a `DLLDELD` was not
tried, because its delay is neither timed by nextpnr nor given in the
documents available to the project.
