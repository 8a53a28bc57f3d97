# Shell with the contained device on the device

The shell changed after the release of commit e58f079: a HyperRAM device
that goes down is contained (specification, Device down), commands wait
from the I/O block's release until the start-up training passes (review
row C4), the driver-copy netlist pass is gone, the `rgmii_rxc` route is
locked, and Icarus builds the top level again. This record holds the runs
of those sources that decided something, failed ones too.

## Camera boxes

The first shell placement of the merged sources failed its region check:
every camera box needed 5,145 to 5,158 LUTs against 80 % of 6,424 (5,139),
from 5,100 to 5,120 in the release. The controller grew by about ten LUTs a
unit and the camera port's synthesis by 14 from a one-register change.
Commit 86ebf9a widens each camera box by one column on its engine side
(88 LUT sites, Floorplan, Sizes), and the boxes are then at 79.1 to 79.3 %.
The engines lose 352 sites outside the boxes, so S's engines fill 78.0 %
(36,097 of 46,296) against 77.4 % before and the 75 % target, and F's
68.2 %.

## Shell alone

`PNR_FILLERS=0 PNR_TAG=alone6_ flow/pnr.sh shell 1` on the netlist and shell
placement of commit 75340fe: every check passed, hold 0, crossings pass,
every shell cell in its box, the RXC route lock in place (receive margins
1.045 and 0.129 ns).

| Clock (MHz) | Release e58f079, shell alone | 75340fe | With registered burst ends |
|---|---|---|---|
| `clk_mem` 100 | 106.60 | 100.11 | 107.64 |
| `clk_cap` 200 | 241.72 | 204.21 | 201.53 |
| `clk_eng` 90 | 111.67 | 116.77 | 113.38 |
| `clk_eth` 125 | 144.15 | 144.01 | 140.17 |
| `clk_ctl` 50 | 77.82 | 85.68 | 87.56 |

The worst `clk_mem` path of 75340fe (9.99 ns, 7.31 ns of it routing) runs
from the controller's `words` through the two adders of `data_step` and
`bus_end` (`DATA_FIRST + words`, and the same plus two) to the enable of
`device_ready` in HyperRAM 1's controller. A change that keeps the three
burst ends in registers loaded in PLAN, with an assertion against the sums
that failed on a planted off-by-one (`make top-mem`, "registered burst end
79 78 82 for 64 words"), passed `make top-mem` (301 checks), S `normal`
(751), S `reset_cap` in a write burst (980), F `c3` (627) and F `memdown`
(1,078), and took the shell alone to 107.64 MHz. Its shell placement,
however, left six hub and thirteen network flip-flops without a site in
their boxes ("shell_pack: hub has no site inside for
mem_config.dst_held_TRELLIS_FF_Q_95"), which `make shell-place` did not
notice and the routed run's box check failed ("box_verdict: FAIL: network:
13 cells outside its box"). The change was therefore not landed, and
`make shell-place` now fails on such a line (commit e88f771, seen to fail on
that placement's `pack.txt`). The shell cells whose seat failed are not in
the controller, so the packer's bisection, not the change, decides where
they land.

## Full device

`flow/pnr.sh` on the netlists and shell placement of commit 75340fe (the
final RTL but for the text of two if-else statements that Icarus needs),
static placer, router1, one thread, the RXC route locked, S and F on seeds 1
and 2 side by side with two CI runs and top-level simulations.

S seed 1 routed in 5,941 s of router1 and passed every check: every clock
met, hold 0, crossings "PASS: 0 failures", every shell cell in its box and
on its locked site, no engine cell in a box, the RXC route on its nine
locked pips (0.550 to 0.574 ns) and the RGMII receive budget closing, and a
bitstream. The last legalisation lengthened the wiring by 9.6 %
(71,739 of 747,714). `placement_S_seed1.png` is its placement.

| Clock (MHz) | S seed 1, release e58f079 | S seed 1, 75340fe |
|---|---|---|
| `clk_mem` 100 | 107.71 | 101.77 |
| `clk_eng` 90 | 101.66 | 96.86 |
| `clk_cap` 200 | 245.6 | 205.34 |
| `clk_eth` 125 | 144.8 | 144.32 |
| `clk_ctl` 50 | 79.7 | 88.00 |
| `rgmii_rxc` 125 | 224.8 | 249.88 |
| camera clocks 74.25 | 200.4 to 241.6 | 187.86 to 215.24 |

The worst `clk_mem` path is the shell alone's, from the controller's
`words` through the two burst-end adders to `device_ready` (9.83 ns, 7.09 ns
of it routing), and `clk_eng`'s runs from copy 3's flush flag to its
descriptor grant enable (10.32 ns), as in the release's S seed 4.
F seed 1 routed in 6,915 s of router1 and passed every check as well, with
a bitstream, and its last legalisation lengthened the wiring by 4.1 %
(31,069 of 761,342). `placement_F_seed1.png` is its placement.

| Clock (MHz) | F seed 1, release e58f079 | F seed 1, 75340fe |
|---|---|---|
| `clk_mem` 100 | 106.70 | 101.74 |
| `clk_eng` 90 | 98.82 | 99.59 |
| `clk_cap` 200 | 239.9 | 206.14 |
| `clk_eth` 125 | 145.1 | 144.36 |
| `clk_ctl` 50 | 80.7 | 86.46 |
| `rgmii_rxc` 125 | 220.8 | 251.13 |
| camera clocks 74.25 | 188.6 to 238.4 | 196.16 to 215.80 |

F's worst `clk_mem` path is the same controller path (9.83 ns), and its
`clk_eng` path runs from a lane FIFO's block RAM into the engine port's
write FIFO (10.04 ns, 4.62 ns of it in the cells), as in the release. S and
F seed 2 were still routing when this record was written (about 35,000 and
42,000 arcs left after 6,000 s), so the closure on a second seed is not
shown.

## Top-level runs of the contained device

| Run | Sources | Result |
|---|---|---|
| F `memdown`, rejoin through a `clk_cap` reset (the CI job) | 36353cc with the scenario, and the clean-clone CI of 75340fe | passed, 1,078 checks each |
| S `memdown`, rejoin through a `clk_cap` reset | ba9c28b | failed 1 of 2,109: camera 3's selected frame dropped at the wait limit while device 1 took its eight tries |
| S `memdown`, in-service rejoin (`make sim-top-all` form, 106 ms simulated, 5,303 s) | 36353cc with the scenario | failed 3 of 98,113: the dropped frame of camera 3, camera 3's frame 6 late, and the passing try of the down device 65.0 µs long against the 62 µs of the interface document |
| F `memdown`, in-service rejoin | | not run (about 240 ms simulated) |

In S the first failed port read of camera 1's final map asks for a
training, which fails all eight tries (459 µs from the fault to down), and
the output reader's burst waits for it. Camera 3's next selected frame then
waits for its copy beyond the wait limit, which the scenario raises by the
specification's 1.1 ms, and is dropped. The cause was not found within this
run: the reader waits at most 513 µs by the specification, so the copy of
camera 3 must have waited on something else as well. The try's 65 µs
against the interface document's 62 µs was not looked into.

## Four-state runs

On the sources of commit aff7d05, after the fixes that let Icarus build the
top level again (if-else for two enum ternaries in `out_reader` and
`hram_ctrl`, and the memdown scenario's arrays outside its tasks): S
`normal` 730 checks and 2,044,395 output changes, F `normal` 466 checks and
1,632,641 output changes, no unknown value in either (2,011 and 1,648 s).

## Not run

The release on these sources, the full-size runs, the netlist smoke test,
coverage and `make equiv-release` on these netlists, and `make sim-top-all`
as a whole.

## CI

The clean-clone `.ci/run` of commit 75340fe failed after 23 min 23 s, while
four full-device runs shared the machine: `make mutants` ran planted fault
F31's check, S `memdown` with its default limits, on the unchanged tree, and
that form waits for a 100 ms try that the run's limit does not reach
("mutate: FAIL: 'tb/run_top.sh -v S -n memdown' fails on the unchanged
tree"). Commit ba9c28b gives F31 and its pool the CI form, F `memdown` with
the rejoin through a `clk_cap` reset, which catches F31 in 290 s. Every
other CI job of that run passed, F `memdown` among them (1,078 checks).
The next clean-clone run, of commit e88f771, failed in 23 min 57 s on
planted fault F22, whose line the widened try count had changed
("mutate: F22 FAIL: original line not found"). Commit 1edbeaa follows the
line, and `run_mem` catches F22 again in 69 s. The clean-clone `.ci/run` of
commit 1edbeaa with an empty HOME then passed (exit status 0) in 22 min 9 s,
while S and F seed 2 were routing beside it: 30 planted faults caught, 3
proved equivalent, F17, F21 and F27 listed misses, `make formal` proved.
