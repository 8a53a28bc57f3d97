# Odd last block and first line beside a frame start

Two data-path faults gave wrong or lost data on input that the interface
document allows. Commit f4645b5 mends both in the one source of both
variants, and the top-level tests of commit 84a02fc show each fault and its
mend. This record holds the runs of those sources.

## Odd last block

A last layer (or a network of conv1 alone) whose last block of ten holds an
odd number of channels n_b was written wrongly, and the writer then ran away.
Two causes were found.

- The pointwise requantizer took n_b div 2 lane pairs of the last block, so
  with n_b odd the last lane was never requantized and kept a stale value
  (with n_b = 1 the pair count wrapped to eight). It now takes n_b / 2
  rounded up.
- The output writer found the end of a pixel only for an even block size
  (`{pair, 1'b0} + 4 == block_size`), so with n_b odd it never ended a pixel
  or segment and wrote 128-byte bursts upwards through the device. Its walk
  now ends on the pair that holds lane n_b − 1 and steps one byte on it. An
  aligner after the lane select holds a byte at an even offset until the
  next one comes, so every word goes to an even address and `wr_strb` masks
  the bytes outside the segment, both for odd n_b and for rows that start at
  an odd offset because W · C is odd. Bursts are cut after the aligner. A
  segment that ends with two bytes at an odd offset sends its second word in
  the idle cycle that follows every segment. F takes four lanes a cycle only
  when the channel count is even.

## First line beside a frame start

The camera port begins the scaler's frame one `clk_mem` cycle after the
frame start entry, and the scaler's begin branch has priority over the one
that counts lines, so an entry in that cycle was dropped. A first line whose
HSYNC rose one pixel clock after the VSYNC fall could cross the FIFO into
that cycle, and the frame was then written as if cropped from row 1. The
port now reads no entry from the FIFO in the cycle after a start entry.

## Tests

The cases `odd3` (final map 2 × 2 × 13) and `odd9` (5 × 3 × 19, every second
row at an odd offset) run under the scenario `bounds`, which fails at the
first byte written outside the frame slots, the training pattern and the
output maps of the host's descriptors, and requires every copy idle and done
after the drain. `row0` crops from row 0 and runs under `first_line`, whose
camera starts the first line of each frame one, one and eight pixel clocks
after the VSYNC fall in turn. All six runs are in `make ci`.

| Run | RTL of 30328f2 | RTL of f4645b5 |
|---|---|---|
| S `odd3` | fails: write at 0x410034 outside every map, no datagram, copies still running | 311 checks pass, 46 s |
| F `odd3` | fails the same way (0x410000 on the odd devices) | 187 pass, 50 s |
| S `odd9` | stops in the engine crossing's assertion at 576.6 µs ("wr_ready with no write word across") | 311 pass, 54 s |
| F `odd9` | stops in the same assertion at 511.2 µs | 187 pass, 68 s |
| S `first_line` | 14 of 20 frames with the gap of one clock differ from the first byte | 987 pass, 130 s |
| F `first_line` | 6 of 8 such frames differ | 451 pass, 104 s |

Times are those of the clean-clone CI of commit ad76dee. The engine
testbench, on cases generated outside the checkout with final layers of 13
and 19 channels at width 7, passes on the new RTL and fails on the old one
("port 3 strobe on byte 410110 outside its command").

With the writer's two added stages F `c3` now makes a write offer in the
cycle after a take while two places are free, and planted fault F17, a
listed miss until now, is caught there by the port rule on the command rate
(240 s). `make mutants` failed on "listed as missed but caught: F17", and F17
has left the listed misses. The clean-clone `.ci/run` of commit ad76dee with
an empty HOME passed in 20 min 39 s beside four place-and-route runs: 31
planted faults caught, 3 equivalent, F21 and F27 listed misses.

## Area, rates and unit timing

| Figure | Before (75340fe) | f4645b5 |
|---|---|---|
| S engines, LUT sites outside the boxes | 78.0 % | 79.3 % (target 75 %, missed) |
| F engines | 68.2 % | 68.8 % |
| Camera boxes, LUTs | 79.1 to 79.3 % | 78.8 to 79.3 % (limit 80 %) |
| Writer alone, Yosys (LUT4, CCU2C, FF) | 507, 175, 510 | 566, 193, 606 |
| Engine copy frame, `tb/engine/run.sh rate` S | 4,948,541 cycles | 4,948,620 |
| Same, F | 5,291,509 cycles | 5,292,449 (pair 1 880 cycles longer) |
| Engine copy out of context at 120 MHz, S seeds 1 and 2 | 148.48, 128.42 (658a0bb) | 140.31, 145.60 MHz |
| Same, F | 123.95, 114.94 (658a0bb) | 112.07, 117.14 MHz |

The F copy's worst path on seed 1 runs through the fetcher (`row_single`
to the slot enable), which the change did not touch. The S fill grows by
about 150 LUT sites a copy, mostly the aligner's multiplexers and the adder
of the extra word's address. The rate runs pass bit-exact (26 checks each).

## Full device

`flow/pnr.sh` on the netlists and shell placement of commit f4645b5 (later
commits change no RTL), static placer, router1, one thread, the RXC route
locked, S and F on seeds 1 and 2 side by side with a `make ci` and a
clean-clone CI run. `make shell-place` packed every shell cell into its box
(100.0 % in each), and both variants locked that one shell placement.

Every run met every clock with hold 0, passed the crossing check
("PASS: 0 failures"), kept every shell cell in its box and on its locked
site with no engine cell in a box, routed `rgmii_rxc` over its nine locked
pips (0.550 to 0.574 ns) with the RGMII receive budget closing (setup 1.045,
hold 0.129 ns), and packed a bitstream. `placement_S_seed1.png` to
`placement_F_seed2.png` are their placements.

| Clock (MHz) | S seed 1 | S seed 2 | F seed 1 | F seed 2 | S seed 1, 75340fe |
|---|---|---|---|---|---|
| `clk_mem` 100 | 105.54 | 105.80 | 105.33 | 105.00 | 101.77 |
| `clk_eng` 90 | 97.30 | 94.29 | 100.35 | 98.48 | 96.86 |
| `clk_cap` 200 | 207.25 | 216.03 | 219.44 | 213.22 | 205.34 |
| `clk_eth` 125 | 145.54 | 145.16 | 145.16 | 145.50 | 144.32 |
| `clk_ctl` 50 | 86.59 | 80.28 | 86.48 | 82.72 | 88.00 |
| `rgmii_rxc` 125 | 240.91 | 256.15 | 248.08 | 247.89 | 249.88 |
| camera clocks 74.25 | 189.65 to 207.34 | 185.91 to 205.97 | 189.65 to 203.42 | 189.04 to 205.97 | 187.86 to 215.24 |
| worst synchronous crossing slack (ns), `memory.read` | 1.252 | 1.178 | 1.230 | 1.235 | |
| router1 (s) | 6,114 | 6,911 | 8,218 | 8,143 | 5,941 |

The worst `clk_eng` path of S seed 1 (10.28 ns) runs from a strobe bit of
copy 2's write FIFO (block RAM, 4.26 ns clock to output) through the
abort multiplexer of `wr_strb` into the engine crossing's write FIFO, the
same form as the data bits' path, which sets F seed 2's figure. S seed 2's
runs from the engine reset synchronizer to a copy's reset fan-out. The
worst `clk_mem` paths lie in the network reader's chunk size (S seed 1), a
camera writer's port choice (S seed 2), an engine crossing's write FIFO
address (F seed 1) and a controller's `words` (F seed 2). The controller's
burst-end adders that limited the previous shell to 101.77 MHz are not the
worst path on any of the four runs.

## Not run

The full-size runs, the two long `memdown` runs, the netlist smoke tests,
coverage, `make equiv-release` and `make release` were not run on these
sources. The Icarus four-state runs were (`tb/run_top.sh -s icarus -v S -n
normal`, and F): S 730 and F 466 checks pass with no unknown output. The
previous `clk_mem` fix (registered burst ends) was not needed and stays
unlanded.

## make sim-top-all

Every run of `make sim-top-all` but the two long `memdown` runs (S with the
in-service rejoin, about 2 h, and F with one failed try while down, about
4 h) ran on the RTL of f4645b5, twelve at a time: 81 of
86 pass. The five that fail were run again on the RTL of 30328f2, before the
mends.

| Run | f4645b5 | 30328f2 |
|---|---|---|
| S `r7` | 5 failed: camera 3's results carry the sequence number of the frame before the one whose image and timestamp they hold ("sequence number 4 names camera frame 4, the timestamp 2023 names frame 5"), and 2 selected frames are neither sent nor counted | the same 5 failures |
| F `r7` | 6 failed: the same on camera 2, and the forced overrun with `WAIT_LIMIT` at 1 µs shows no dropped frame | the same 6 failures |
| F `marker` | 5 failed: after copy 0 aborts camera 0's frame 2 on the flipped RWDS, camera 0's results carry the sequence number of the frame before their own, frames 5 and 7 are sent against the alternation from frame 0, and 4 selected frames are neither sent nor counted | passes (547 checks) |
| S `edge_eth` | 3 failed: the result queue hands a result to the output reader while `clk_eth` is asked to reset (port rule), and no result waits at the release | 1 failed: the descriptor crossing's source takes a word with both sides in reset (port rule) |
| S `release_cap` | 1 failed: of 24 I/O block openings, a read waited in cycles 0 to 3 of 0, 0, 2 and 2 | not run |

F `marker` fails the same way with the engine of f4645b5 and the camera port
of 30328f2, so the engine's later abort (1,693 µs against 1,658 µs), not the
camera port's mend, brings it out. Its signature is that of `r7`, which fails
before the mends as well: a camera's sequence number falls one behind its
frames after a frame that the engine aborts or that misses its wait. The
cause was not found. `release_cap` checks that the test reaches a read in
each of the first four cycles after an opening, which the new engine timing
no longer does in S. These five are listed misses in the README.

## CI time

The clean-clone `.ci/run` with an empty HOME took 20 min 39 s at ad76dee
beside four place-and-route runs, 20 min 41 s at b821f69 beside two Icarus
runs, and 22 min 18 s at 4c0c498 with nothing else running, over the
20-minute aim. The runs' order in the shared pool and the mutant runs'
order were not studied, so why the idle run was the slowest is not known.
