# Full device routed with the shell locked

With the boxes' free LUT sites taken by fillers (run record "Placement
fillers" of the same day), both variants route on the full device with the
shell locked in its boxes, for the first time since commit d13d6b8. Every
clock but `clk_mem` closes on five of the six filler runs, with no hold
violation, every crossing within its bound and every shell cell on its
locked site. `clk_mem` misses at 78.87 to 80.85 MHz in every run, and the
shell routed alone on the same netlist misses it the same way, so the miss
is the shell's own.

Every run placed and routed the netlists of the sources of commit 183bbc7
(synthesized at the start of this work), static placer, router1, one
thread. Seeds 2 and 3 ran the committed flow of commit fa5f8df
(`PNR_TIME_LIMIT=10800 flow/pnr.sh F 2`, no option that lets timing fail).
The seed 1 runs ran the same flow with `PNR_ALLOW_FAIL=1`. "F seed 1 without
fillers" is the flow of commit 183bbc7, run with `PNR_ALLOW_FAIL=1`; its
wrapper script was stopped by mistake while nextpnr ran on, so its timing,
crossing and box checks were run by hand afterwards with the same scripts.
Four to nine place-and-route runs and two full-size simulations shared the
machine.

## Results

| Run | Router | `clk_mem` 100 | `clk_eng` 90 | `clk_cap` 200 | `clk_eth` 125 | `clk_ctl` 50 | Hold | Crossings |
|---|---|---|---|---|---|---|---|---|
| F seed 1 without fillers | 12,470 s | 80.91 | 92.92 | 197.08 | 143.20 | 84.77 | 0 | pass |
| F seed 1 | 6,679 s | 79.35 | 99.29 | 203.58 | 140.02 | 84.35 | 0 | pass |
| F seed 2 | 5,710 s | 78.87 | 98.89 | 205.04 | 141.36 | 84.21 | 0 | pass |
| F seed 3 | 6,104 s | 79.40 | 99.70 | 200.52 | 142.94 | 84.89 | 0 | pass |
| S seed 1 | 4,200 s | 80.85 | 86.30 | 196.73 | 144.28 | 85.11 | 0 | pass |
| S seed 2 | 5,204 s | 80.15 | 97.69 | 203.58 | 144.07 | 83.04 | 0 | pass |
| S seed 3 | 4,525 s | 79.57 | 91.27 | 211.19 | 143.41 | 85.24 | 0 | pass |
| shell alone | 1,415 s | 79.81 | 116.58 | 199.72 | 143.31 | 82.67 | 0 | – |

Figures are MHz from `flow/timing_report.py`. `rgmii_rxc` reached 200.08 to
220.17 MHz against 125 MHz and the camera clocks 182.45 to 211.24 MHz
against 74.25 MHz in every run. In every run the region report counts no
shell cell outside its box or off its locked site and no engine cell or
hard block in a box.

S seed 1 routed before `doc/crossings.csv` named the camera fields' launch
register after the configuration copy's held-word output
(`mem_config.dst_held`). The crossing check then failed it with 480 paths
"unlisted"; with the row mended it passes, and every later run passed with
the mended row.

Utilisation, F: 59,237 of 83,640 LUT cells (70 %) without fillers, 68,614
with them, 52,631 flip-flops, 175 of 208 EBRs and 133 of 156 multipliers.
S: 63,739 LUT cells (76 %) without fillers, 73,117 with them, 54,122
flip-flops, 193 EBRs and 117 multipliers. The EBR and multiplier counts are
those of the specification (section Resources).

## Worst paths

`clk_mem`, the same in every run and in the shell alone, 12.6 ns, in
HyperRAM unit 1:

    clk-to-q 0.40  memory[1].unit.rd_data_TRELLIS_FF_Q_11.Q
    routing  1.31  rd_data[23] (6,90) -> (19,91)
    ...      six LUTs of the training word compare (word_wrong, result_pass)
    routing  2.01  ... (19,89) -> (14,63)
    ...      run_low_next, the carry compare with best_high - best_low
    setup    0.00  memory[1].unit.controller....TRELLIS_FF_Q.CE
    2.88 ns logic, 9.72 ns routing

The read-capture training compares each training word with the pattern and
updates its open run and its best run in the same cycle. The trained read
capture came after the last shell-alone run that met `clk_mem`
(101.51 MHz, run record "Release" of 2026-12-23).

`clk_cap` in S seed 1 and F seed 1 without fillers, 5.08 ns in
`memory[1].unit.io`: a capture register through four LUTs, among them the
compare of the byte index with twice the read's word count, to the enable
of `word_data`. Commit 9968d46 keeps that compare's result in a register.

`clk_eng` in S seed 1, 11.59 ns: copy 2's receive FIFO in the reader, whose
cells the placer put as low as row 87, in copy 3's quadrant (1,071 cells of
copy 2 lie below row 60). `HCNN_ENGINE_AREAS=1` holds each copy to its own
area; its placement of S seed 1 estimates `clk_eng` at 82.25 MHz against
57.81 MHz without it, and lengthens the legalisation from 7.5 to 10.9 %.

## Pictures

`placement_F_seed1.png` (F seed 1) and `placement_S_seed3.png` (S seed 3),
one pixel block a tile: copies 0 to 3 in red, blue, green and purple, the
control box grey, the hub pink, the network cyan, cameras 0 to 3 orange,
olive, light orange and light olive, cells of no unit dark grey, and the
boxes outlined in black. Fillers are not drawn.

## Not done

Router2 on S seed 4 with fillers fell to 7,345 overused wires at iteration
13 and rose to 10,307 by iteration 22, where it was stopped. Seed 4 of either
variant was not run with router1, so four seeds per variant are not
reported. No run was a release run, so the interface budgets still come from
the shell alone. The `clk_mem` fix is not in these runs.

## The shell alone after the two fixes

The shell netlist with the capture's registered byte count (commit 9968d46)
and the registered training result (merge ae105f8), placed by
`make shell-place` and routed alone (`PNR_FILLERS=0
PNR_NETLIST=build/synth/shell/hcnn.json PNR_ALLOW_FAIL=1 flow/pnr.sh shell
1`, router 1,840 s):

| Clock (MHz) | Required | Shell alone before | Shell alone after |
|---|---|---|---|
| `clk_mem` | 100 | 79.81 | 99.25, missed |
| `clk_cap` | 200 | 199.72 | 236.97 |
| `clk_eng` | 90 | 116.58 | 121.32 |
| `clk_eth` | 125 | 143.31 | 140.21 |
| `clk_ctl` | 50 | 82.67 | 85.93 |

Hold violations: 0. The worst `clk_mem` path is now the host window's
`open_seen` register to the address of the window buffer's block RAM
(`window.buffer`, 2.21 ns logic and 7.87 ns routing, 10.08 ns), no longer
the training. The crossing check did not run on this run. S seeds 1 and 3
with the fixed shell were started on the full device; they had not finished
routing when this record was written, so no full-device figure with the
fixes exists.

## S seed 1 with each copy in its own area

S seed 1 on the same netlist (old shell) with `HCNN_ENGINE_AREAS=1` and the
committed flow otherwise (`PNR_TIME_LIMIT=10800`) routed in 4,936 s of
router time: `clk_eng` 103.51 MHz against 86.30 MHz without the option,
`clk_cap` 205.04, `clk_eth` 143.49, `clk_ctl` 84.69, `clk_mem` 79.07 MHz
(missed, the shell's path above), no hold violation, the crossing check
passed and no shell cell off its locked site. The option is still off by
default; the other seeds were not run with it.
