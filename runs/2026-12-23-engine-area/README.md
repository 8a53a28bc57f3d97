# Engine copy area

S's four engine copies needed 40,798 of the LUT sites that the region check
counts for the engines, 93 % of the 44,016 sites outside the shell's boxes,
and F's two 35,429 (80 %), against the target of at most 75 %.
The changes below take cells out of the copies where a narrower or shared
structure does the same work. The function, the widths, the descriptor format
and the arithmetic are unchanged, and every run below is bit-exact against
the model. "Before" is commit 1aa00cf and "after" commit 658a0bb. The tools
were Yosys with `read_slang`, nextpnr-ecp5 0.11.1 and Verilator 5.046.

## Causes and fixes

Result queue in LUT RAM. Each finished pixel word (ten 32-bit sums in S,
twenty in F) went into a four-entry queue of 80 (S) or 160 (F) `DPR16X4`
cells, of which only four of sixteen rows were used, and each `DPR16X4` packs
into six logic cells. The writer then picked two (four in F) sums out of the
queue word through a 5:1 (S) or 10:1 (F) selection of 32-bit values. The
pointwise unit now requantizes a finished word one lane pair of each pixel
per cycle, so the queue holds bytes, and the writer selects 16-bit lane pairs.
The queue is eight deep, at no cost in LUT RAM. A pixel word starts no sooner
after the previous one than that word has lane pairs, which is never faster
than the writer takes it (commit ac026c8).

Rounding adders per lane. Each of the ten pointwise lanes added the rounding
term to its bias with a 32-bit adder. The sums wrap at 32 bits, so the term is
now added once per requantized lane (commit c51a01c, moved with the
requantizer in ac026c8).

Weight parser. The parser shifted each word's bytes in through two chained
200-bit multiplexers, registered the finished record from a third, and
shifted bias records down by 40 bits through a fourth. The shift register is
now 208 bits with one 2:1 selection per bit, a record is written from it in
the next cycle, and the lanes read their biases where the parser leaves them
(commits c51a01c and 60a995b).

Bank group selection. The array read a whole 256-bit (512 in F) bank word
and picked its group of four activations through an 8:1 multiplexer. The
bank is now one block RAM memory per group. Every memory but the selected
group's has its output register cleared by the block RAM's reset, so the
group is the OR of the read words (commit 77a3e69). Out of context that put
the OR straight after the block RAM's 4.26 ns clock-to-output, and S seed 2
fell to 117.90 MHz:

    Info:   clk-to-q  4.26  4.26 Source pointwise.g_bank[7].piece.0.1.DOB4
    Info:    routing  1.88  6.14 Net pointwise.piece_q[22] (46,46) -> (46,23)
    Info:      setup  0.00  8.48 Source pointwise.bank_group[0]_TRELLIS_FF_Q_20.DI

The read words are registered again and the OR feeds the cluster registers,
where the 8:1 selection was (commit 658a0bb).

`bands_released` always equalled the pointwise sequencer's `band` counter and
is now that counter (commit c08c06a).

## Results

One copy synthesized alone (`synth_ecp5 -nowidelut`, as in
`flow/unit_timing.sh`) and packed with `nextpnr-ecp5 --out-of-context
--pack-only`. Cells are the packed `TRELLIS_COMB` cells.

| Copy | Sources | LUT4 | CCU2C | FF | DPR16X4 | EBR | DSP | Cells |
|---|---|---|---|---|---|---|---|---|
| S | 1aa00cf | 6,050 | 1,365 | 8,127 | 103 | 42 | 24 | 10,166 |
| S | 658a0bb | 5,643 | 1,309 | 8,136 | 43 | 42 | 24 | 9,271 |
| F | 1aa00cf | 11,487 | 2,001 | 15,343 | 187 | 75 | 56 | 17,663 |
| F | 658a0bb | 10,753 | 1,982 | 15,529 | 67 | 75 | 56 | 16,167 |

Cells per copy after each commit:

| Commit | S | F |
|---|---|---|
| 1aa00cf | 10,166 | 17,663 |
| c51a01c | 9,857 | 17,426 |
| 60a995b | 9,674 | 17,226 |
| ac026c8 | 9,404 | 16,395 |
| 77a3e69 | 9,306 | 16,211 |
| c08c06a | 9,267 | 16,179 |
| 658a0bb | 9,271 | 16,167 |

`make region-check` on the whole design:

    before S  regions: engines  cells  73982  DSP  96/135  EBR 168/187  LUT  40798/ 55412  FF  32508/ 61097
    after S   regions: engines  cells  70152  DSP  96/135  EBR 168/187  LUT  37172/ 55412  FF  32544/ 61097
    before F  regions: engines  cells  66779  DSP 112/135  EBR 150/187  LUT  35429/ 44016  FF  30714/ 44016
    after F   regions: engines  cells  63901  DSP 112/135  EBR 150/187  LUT  32419/ 44016  FF  31086/ 44016

With the current boxes, 44,016 LUT sites lie outside them. S's engines fill
84 % of them (93 % before) and F's 74 % (80 % before). With boxes at
80 % of the shell's 28,179 LUTs, 48,416 would be left and S would fill 77 %,
so S misses the 75 % target by about 860 LUTs. F meets it.

One S copy now takes 9,271 logic cells, about 215 more than the target
allows. What is left is mostly the pointwise lanes' adders and bias selection
(about 820 cells a copy), their 4:1 activation selections (480), the
requantizer and the parser's shift register, and the carry feed cell that
nextpnr adds to each of the copy's 187 carry chains.

## Rates

`tb/engine/run.sh rate S` and `rate F` (one copy, full size, bit-exact, 26
checks each), cycles per layer:

| Layer | S before | S after | F before | F after |
|---|---|---|---|---|
| conv1 | 354,775 | 354,781 | 406,582 | 406,588 |
| pair 1 | 463,446 | 463,442 | 472,991 | 472,395 |
| pair 2 | 420,440 | 420,413 | 478,302 | 478,223 |
| pair 3 | 483,152 | 483,157 | 423,711 | 423,798 |
| pair 4 | 244,943 | 244,950 | 264,730 | 264,741 |
| pair 5 | 366,039 | 366,046 | 398,133 | 398,140 |
| pair 6 | 211,158 | 211,164 | 232,873 | 232,721 |
| pairs 7 to 10 | 366,407 each | 366,413 each | 397,025 to 397,123 | 397,056 to 397,113 |
| pair 11 | 366,407 | 366,481 | 397,107 | 397,113 |
| pair 12 | 204,284 | 204,288 | 230,230 | 230,234 |
| pair 13 | 368,159 | 368,163 | 399,153 | 399,157 |
| frame | 4,948,435 | 4,948,541 | 5,292,096 | 5,291,509 |

F's frame is 587 cycles shorter. S's is 106 cycles (1.2 µs) longer, and most
layers of both variants take 4 to 7 cycles more, because the last pixel word
of a layer is requantized before the queue and reaches memory about eight
cycles later. S pair 11 and F pairs 3, 7 and 10 take 74 to 88 cycles more.
The aim of no layer taking longer is therefore missed by these cycles; it is
listed in the README's known issues.

## Timing

`flow/unit_timing.sh engine_copy 120`, `UNIT_PARAMS="-G PIXELS=2"` for F, F
seed 3 placed by hand with the same command. Figures in MHz.

| Copy | Sources | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| S | ed9430c | 144.15 | 145.54 | not run |
| S | 658a0bb | 148.48 | 128.42 | not run |
| F | ed9430c | 129.20 | 125.85 | 125.61 |
| F | 658a0bb | 123.95 | 114.94 | 116.10 |

F now meets 120 MHz on seed 1 only. Its worst paths are in logic that these
commits did not change, so the new placement rather than new logic set them:
seed 1 runs from the port's command take through the fetcher's tag push into
the flush register (8.07 ns), seed 2 from the fetcher's pair take through its
placement counters into their enables (8.70 ns, seven LUT levels), and seed 3
from a line buffer block RAM through the column select into `line_hold`
(8.61 ns). S seed 2's worst path is the writer's step into the enables of its
band counters (7.79 ns). An earlier F run at commit c08c06a gave 119.35 and
124.32 MHz on seeds 1 and 2. Hold was not reported.

## Function

| Run | Result |
|---|---|
| `make lint` | no warning in either variant |
| `make sim-engine` (after every commit) | small S 201 passed, small F 94 passed, corrupt S caught (187 passed, 14 failed) |
| `make -j3 sim-top` at commits c08c06a and 658a0bb, the same counts both times | F `normal` 333, `c3` 476, `irq` 957; S `linkdrop` 2,783, `errors` 1,754, `writes` 988, `reset_mem` 968, `reset_cap` in a write burst 973, `normal` 739 passed, none failed; slice 10,090 and 14,049, memory 189, self-test 15 passed |
| `flow/mutate.py --run F01 F02 F14 F15 --jobs 1` at commit 658a0bb | all four caught by `make sim-engine`, which passes on the unchanged tree |
| `python3 -m pytest tests/flow/test_documents.py` | 2 passed |

F01's text stands nine times in `engine_reader.sv`, and the one nearest its
recorded line is still the one taken before, now line 821. F02, F14 and F15
did not move.

## Not checked

The full-size top level, `make sim-top-all`, the netlist smoke test (whose
DP16KD model has the output reset that the bank now uses), the whole of
`make mutants`, `make ci` and the full device were not run. No planted fault
was drawn from the new lines. The rate runs of both variants with every copy
(`rate-all`) were not run.
