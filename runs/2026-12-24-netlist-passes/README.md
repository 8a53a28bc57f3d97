# Netlist passes on the current design

Three Python passes rewrote every netlist that is placed and shipped: the
carry pass (`flow/dead_carry.py`), the constant pass
(`flow/local_constants.py`) and the driver-copy pass
(`flow/split_fanout.py`). Only the first had a recorded gain (fill), and the
proofs covered F's first engine copy of older sources. Each pass was measured
here on the sources of commit a37bcad (RTL of commit e58f079), and the
shipped passes were proved on every module of both release netlists.

Synthesis on these sources gave netlists byte for byte equal to those of the
release run of commit e58f079, so that release's eight routed runs (seeds 1
to 4 of S and F, all three passes) are the "before" runs here. A
placement-only run gives exactly the placement of a routed run of the same
netlist and seed (checked on E S seed 1 and B F seed 1), so the release logs
also give the placement figures of the three-pass flow.

## Configurations

| Name | Passes | Shell placement |
|---|---|---|
| A | carry, constants, copies (flow before) | release of commit e58f079 |
| B | carry, constants (flow after) | as A; the shell netlist is the same |
| C | carry | its own `make shell-place` |
| D | none | `make shell-place` fails in the region check |
| E | carry everywhere, constants in the shell only | as A |

The driver-copy pass makes no copy in S (`split_fanout: 0 driver copies in
total`; the reset, its only net of 600 sinks there, is left whole), so A and
B are the same netlist in S. In F it made 54 copies. The carry pass opens
1,220 carry outputs in S and 462 in F's engine region, and the constant pass
moves 1,100 inputs onto 113 LUTs in S and 672 onto 68 in F's region.

## Fill

`HCNN_REGION_CHECK_ONLY=1` on every configuration:

    regions: FAIL: camera0 needs 5320 LUTs, over 80% of 6424
    regions: engines fill 80.0% of the 46648 LUT sites outside the boxes, over the 75% target

| Configuration | camera0 LUTs | S engines | F engines | Region check |
|---|---|---|---|---|
| D | 5,320 (82.8 %) | 37,324 (80.0 %) | 32,471 (69.6 %) | fails, all four camera boxes |
| C | 5,088 (79.2 %) | 36,036 (77.3 %) | 31,547 (67.6 %) | passes |
| B | 5,100 (79.4 %) | 36,100 (77.4 %) | 31,615 (67.8 %) | passes |
| A | 5,100 (79.4 %) | 36,100 (77.4 %) | 31,641 (67.8 %) | passes |

The carry pass saves 232 LUT sites per camera box, 1,288 in S's engines and
924 in F's, and without it the boxes do not hold. It stays.

## Placement

Static placer, one thread, fillers, shell locked, `PNR_PLACE_ONLY=1` or the
placement part of a routed run. Each cell gives the placer's `clk_eng`
estimate in MHz, the wiring after refinement and the growth at the last
legalisation.

| Run | A | B | C | E |
|---|---|---|---|---|
| S seed 1 | 74.02, 680,151, 9.3 % | = A | 70.46, 680,673, 10.2 % | 71.08, 679,968, 8.9 % |
| S seed 2 | 73.58, 676,692, 9.8 % | = A | 67.23, 685,775, 10.5 % | 77.47, 682,953, 8.9 % |
| S seed 3 | 68.08, 678,954, 9.5 % | = A | 65.86, 686,708, 8.9 % | |
| S seed 4 | 74.36, 678,595, 9.9 % | = A | 71.72, 682,789, 10.1 % | |
| F seed 1 | 83.70, 712,767, 4.4 % | 83.66, 709,872, 3.9 % | 77.32, 707,476, 4.0 % | 82.38, 706,130, 4.1 % |
| F seed 2 | 82.88, 712,936, 4.6 % | 80.73, 707,740, 4.0 % | 84.65, 708,144, 4.0 % | |
| F seed 3 | 80.33, 709,874, 4.5 % | 83.23, 708,317, 4.2 % | 84.65, 709,528, 4.1 % | |
| F seed 4 | 84.65, 712,159, 4.6 % | | 82.38, 707,653, 3.9 % | |

Without the constant pass (C against A) S's estimate fell on every seed, by
3.56, 6.35, 2.22 and 2.64 MHz, and its wiring grew by 0.1 to 1.3 %. In F the
estimates went either way. The shell's clocks differ between A and C only
because C's shell was placed again (`clk_mem` 72.86 and 73.86 MHz, `clk_cap`
206.57 and 194.14 MHz). E keeps A's shell and removes the constants from S's
engines only, and its estimate was 2.94 MHz lower on seed 1 and 3.89 MHz
higher on seed 2, so part of C's loss may come through the shell placement
and not from the engines' RAM address constants.

Without the driver copies (B against A) F's estimate moved by -0.04, -2.15
and +2.90 MHz on seeds 1 to 3, and the refined wiring was shorter on all
three. B seed 4 was not run.

## Routed

Seed 1 of C routed with `PNR_TIME_LIMIT=10800` and no option that lets timing
fail, against the release's seed 1 of A. Both C runs passed every check of
`flow/pnr.sh`: every clock met, no hold violation, crossings "PASS: 0
failures", every shell cell in its box and on its locked site, bitstream
packed.

| Figure | S, A | S, C | F, A | F, C |
|---|---|---|---|---|
| `clk_eng` | 101.66 MHz | 94.75 MHz | 98.82 MHz | 95.13 MHz |
| `clk_mem` | 107.71 MHz | 108.44 MHz | 106.70 MHz | 102.73 MHz |
| `clk_cap` | 245.6 MHz | 229.94 MHz | 239.9 MHz | 221.83 MHz |
| router1 iterations | 580,775 | 586,996 | 660,660 | 605,884 |
| arcs left at 300,000 iterations | 111,972 | 113,264 | 119,778 | 109,529 |
| router1 time | 6,063 s | 4,403 s | 6,882 s | 4,740 s |

The router times are not comparable: the release ran beside four full-size
simulations and seven other routes, the C runs beside three other nextpnr
runs of this record and other jobs on the machine. Per iteration S routed alike, and F needed 8 % fewer
iterations without the two passes. `clk_eng` fell in both variants. C S's
worst path runs from copy 2's flush flag through the descriptor grant, the
path family that limited A's seeds 3 and 4; C F's is a
routing-bound path in copy 0's reader (`burst_weight`, 1.84 ns logic and 8.68
ns routing). A's four seeds spanned 92.28 to 101.66 MHz in S and 98.10 to
99.34 MHz in F, so C F seed 1 lies below every A run in F, and C S seed 1
inside A's range.

E S seed 1 was routed the same way, to see how much of S's loss comes from
the engines' constants alone, with A's shell placement. It passed every
check of `flow/pnr.sh` and reached `clk_eng` 97.00 MHz, `clk_mem`
106.87 MHz and `clk_cap` 238.21 MHz in 566,740 router1 iterations (4,639 s).
Its worst `clk_eng` path runs from copy 3's flush flag into engine crossing
1's write FIFO read address (2.56 ns logic, 7.75 ns routing). With A's
101.66 MHz and C's 94.75 MHz on the same seed, about two thirds of the loss
came with the engines' constants and the rest with the shell's.

B F seed 1, the shipped flow (carry and constants, no driver copies), was
routed the same way and passed every check of `flow/pnr.sh`: `clk_eng`
99.23 MHz against A's 98.82 MHz, `clk_mem` 107.77 against 106.70 MHz,
`clk_cap` 240.38 MHz, no hold violation, crossings "PASS: 0 failures", in
639,005 router1 iterations against A's 660,660 (7,038 s of router time on the
loaded machine). Without the driver copies F routed no worse.

## Decision

| Pass | Gain on the current design | In the flow |
|---|---|---|
| carry | 232 LUT sites per camera box, without which the region check fails; 1,288 sites in S's engines | kept |
| constants | S placer estimate 2.2 to 6.4 MHz higher on all four seeds; seed 1 routed 6.9 MHz higher in S (4.7 MHz from the engines' constants alone) and 3.7 MHz higher in F (with the copies) | kept |
| driver copies | none: no copy in S, F estimate -2.9 to +2.2 MHz, longer wiring, F seed 1 routed 0.41 MHz higher without them | removed |

The constant pass is kept on one routed seed per variant and on the S
placements. Its cost is 12 LUTs per camera box and 64 to 68 sites in the
engines, where S is over its fill target.

## Proofs

`make equiv-release` (new) proves the carry pass and the constant pass on
every design module of both release netlists: the top, the 68 kept shell
modules, and the engine region and engine copies of S and F. A module that
both netlists hold alike before and after a pass is proved once, as the
shell. Per module `flow/equiv_passes.py` builds one miter of both sides with
every flip-flop on a global clock (`clk2fflogic`) and ABC's `dprove` proves it
from the initial state. The earlier method (one `equiv_simple` and
`equiv_induct` over 300,000 signal pairs) took 35 to 40 minutes and 12 GB for
F's first copy; one F copy now takes about 4 minutes and at most 3 GB.

Figures of the trial runs on the intermediate netlists of this synthesis, one
proof at a time:

| Pass | Proofs | Proved | Sum of proof times | Largest proof |
|---|---|---|---|---|
| carry | 77 | 77 | 1,261 s | F copy 1, 235 s |
| constants | 77 | 77 | 1,144 s | F copy 1, 237 s |
| driver copies (removed since) | 77 | 77 | 1,131 s | F copy 1, 226 s |

The carry run took 21 min 17 s of wall time, the constant and copy runs
together 38 min 43 s, and no Yosys or ABC process took more than 2.9 GB. The
77 proofs of a pass are 69 shell modules (the top and 68 kept units), S's
engine region and four copies, and F's engine region and two copies.

| Module | Cells | Carry | Constants |
|---|---|---|---|
| F engine copy (each of 2) | 28,543 | 224 to 235 s | 210 to 237 s |
| S engine copy (each of 4) | 15,268 | 111 to 129 s | 100 to 121 s |
| `eth_unit` | 4,665 | 28 s | 23 s |
| `cam_port` (each of 4) | 3,390 | 23 to 27 s | 19 to 23 s |
| `regbank` | 2,507 | 16 s | 13 s |
| every other module | 29 to 2,164 | at most 13 s | at most 11 s |

The target as the release runs it:

    equiv_release: carry shell burst_slice$hcnn_top.network.port_slice[0].slice: failed in 133 s (a difference is reachable, ...)
    equiv_release: 0 of 2 proved in 133 s, summary in build/equiv/release/planted/summary.tsv
    equiv_release: 154 of 154 proved in 1209 s, summary in build/equiv/release/summary.tsv
    equiv_release: PASS

`make equiv-release EQUIV_JOBS=2` from an empty `build/synth` took 29 min
52 s of wall time: synthesis of S and F's engine region 6 minutes, the two
compositions and the planted step 3.5 minutes (ABC found the planted
difference after 63 cycles, in 130 s), and the 154 proofs 20 minutes on two
cores. The largest process took 3.1 GB. In `make release` the netlists are
already built, so the target needs about 24 minutes and two cores beside the
place-and-route runs, well inside the release's five hours.
`build/equiv/release/summary.tsv` holds 154 lines, all `proved`: for each
pass 69 `shell`, 5 `S` and 3 `F`. The F release netlist of this flow equals
configuration B's, and S's equals the release's.

A read carry output left open in `burst_slice$hcnn_top.network.port_slice[0].slice`
(the target's own planted step) fails both passes' proofs of that module, and
`make test-equiv` fails on an open read carry, a constant of the wrong value,
another LUT function, another set/reset value and a lost multiplier (14
tests with those of the release target, 148 s).

The first version of the planted step could pick a carry output that the
carry pass had already opened, because its unconnected `x` counted as read.
Planted that way in `mem_port_cdc` (two clocks) it changed nothing and was
proved equal. It now opens only a connected carry output that a cell reads,
and the same module then fails in 7 s. The target's own plant picked a
connected output in both versions and fails in both.

Two more plants show the limit of the method on a real difference. In
`cam_port$hcnn_top.camera[1].port` an open carry of `a_cmd_addr` ended with
ABC's "Networks are UNDECIDED" after 404 s, which the target records as
`error`. In S's first engine copy an open carry behind `conv1_done` had no
verdict after 20 minutes, when the run was stopped from outside; in the
target it would end as a `timeout` at 1,800 s. Both fail the target, but a
wrong rewrite deep in a large module can cost the release up to
`EQUIV_LIMIT` per module before it fails, and is then reported as
undecided, not with a counterexample. Only a `proved` line is a proof.

## Not run or not checked

- B seed 4 and E seeds 3 and 4 were not placed, and no configuration was
  routed on more than seed 1. E F seed 1 was placed but not routed, and the
  shipped flow was routed on F seed 1 only (S's netlist is the release's).
- The routed comparison uses the release's runs as its "before"; they ran on
  a more loaded machine, so only iteration counts compare.
- The proofs take undefined flip-flops and distributed RAM contents as zero
  on both sides and cut block RAMs, multipliers and I/O cells, whose ports are
  compared. A cut kept submodule is taken as equal on both sides, which its
  own proof shows.
- The netlist smoke test and the full-size runs were not run on the netlists
  without the driver copies. The constant and carry passes are the same as in
  the release netlists, and S's netlist is unchanged.
- Other changes to the shell RTL (`rtl/mem`, `rtl/eth`, `rtl/sched`) made in
  parallel are not in these measurements.
