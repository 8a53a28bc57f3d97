# F word paths at two words a cycle

F's row fetcher and output writer each moved one 16-bit word per `clk_eng`
cycle, 180 MB/s, while the two striped devices of a copy deliver about
264 MB/s. In pairs 1, 2 and 4 one direction carries two thirds of the traffic,
so the writer or the fetcher had to move a word in 91 to 96 % of the cycles,
and one F copy took 61.1 ms a frame in the engine testbench against the
59.0 ms budget (`runs/2026-12-22-f-frame-time`). The change proposed there is
now in the RTL, rewritten from its prototype, and F takes 58.8 ms. S is
unchanged.

## Change

The writer (`engine_writer`) emits two words a step in F when the layer's
output width is even. Word h of a two-pixel result is lane pair h of pixel 0
below n_b / 2 and lane pair h − n_b / 2 of pixel 1 above it. The prototype
computed that select from `pair` and the block size in front of the 640-bit
result mux, so the lane pair of each word is now a register prepared a step
ahead. Each port's FIFO is two 256-word lanes, filled together by a wide step
and in turn otherwise, and popped in turn. Odd widths keep one word a step.

The fetcher (`engine_reader`) gives each F port a receive FIFO of two 256-word
lanes and takes two words of a row burst in one cycle when they fill one line
buffer word. F places each word as it is taken, and the row count for the
depthwise unit is registered once more, so it still follows the last line
buffer write. The line buffer writes both halves with `line_pair`. S keeps its
code behind `WIDE` selects and generate branches.

The prototype's pair decision ran from the placement counters through the
13-bit line byte adder and a 4-bit compare to the FIFO pops, and out of context
it was the worst path on seeds 1 and 3:

    Info:      logic  0.29  2.75 Source reader.place_byte_CCU2C_S1$CCU2_COMB1.F
    Info:    routing  0.81  3.56 Net reader.place_byte[1] (65,29) -> (66,31)
    Info:      logic  0.18  3.74 Source reader.take_pair_LUT4_Z.F
    ...
    Info: 2.30 ns logic, 6.37 ns routing                        seed 1, 115.30 MHz

It now comes from flags that move with the counters (words left in the block,
the half of the line word, the row's and the burst's last words), and the
take is decided for each port from a registered burst flag, so no port select
sits between the lane heads and their pops. That needs the older of the two
head words never to show later than the younger, which a simulation assertion
checks. The assertion stopped small F on a copy with the lanes' push order
swapped:

    %Error: engine_reader.sv:440: Assertion failed in tb_engine.variant_f.dut.g_copy[1].copy.reader.g_rx[0].g_lanes:
      engine_reader: port 0 has the younger head word without the older

The words a port has taken are now subtracted from its reserved count a cycle
late, which only holds the room back. The frame time did not move with
either step.

## Results

Engine testbench at full size, copy 0, reference network, Verilator 5.046.
"Before" is main at commit d658a7a (RTL of commit b28081f), "writer" the
writer of commit 2201591 alone, "after" commit 1fa8b11. The budget is the one
of commit f64ea08, which counts F's word paths at two words a cycle.

| Layer | Before (ms) | Writer (ms) | After (ms) | Cycles after | Budget (ms) | After / budget |
|---|---|---|---|---|---|---|
| pair 1 | 5.929 | 5.268 | 5.255 | 472,991 | 5.306 | 0.99 |
| pair 2 | 6.091 | 6.045 | 5.314 | 478,302 | 5.416 | 0.98 |
| pair 4 | 3.263 | 3.262 | 2.941 | 264,730 | 2.840 | 1.04 |
| pair 6 | 2.801 | 2.800 | 2.587 | 232,873 | 2.571 | 1.01 |
| pair 12 | 2.745 | 2.745 | 2.558 | 230,230 | 2.527 | 1.01 |
| frame F | 61.112 | 60.405 | 58.801 | 5,292,096 | 58.041 | 1.01 |
| frame S | 54.983 | | 54.983 | 4,948,435 | 53.946 | 1.02 |

The busier device now serves in 99.7, 98.8 and 92.1 % of the cycles of pairs
1, 2 and 4 (88.9, 86.7 and 83.4 % before). F's frame is 0.17 ms under the
59.0 ms budget that the change was made for and 1.3 % over the new one, with
every layer within 4 %. The rate S log and the small S log are the same as
main's, line for line, apart from the simulator's wall time. Synthesis of
one S copy gives the same flip-flops, EBRs, DSPs, LUT RAMs and carry cells as
main and one LUT4 fewer (6,063). The S equivalence was not proved formally,
because the FIFO memories sit in renamed generate scopes.

`make sim-engine` passed (small S 201 checks, small F 94 checks, the flipped
byte caught in corrupt S). `make lint` gave no warning in either variant.

## Timing

`flow/unit_timing.sh engine_copy 120` with `UNIT_PARAMS="-G PIXELS=2"` and
`UNIT_SEEDS="1 2 3"`: one F copy synthesized with `synth_ecp5 -nowidelut`,
placed out of context with `--placer static --freq 120`, the three seeds side
by side. Fmax is in MHz.

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| main, one word a cycle | 125.27 | 126.81 | 123.93 |
| prototype logic, pair from the counters | 115.30 | 109.13 | 118.22 |
| pair from registered flags | 116.52 | 121.70 | 123.20 |
| and the take decided per port (commit c4317c7) | 131.79 | 125.63 | 122.70 |

The remaining worst paths are the port's word pop into the head load of a
writer lane (seed 1, 7.59 ns), the fetcher's pair take into the pop of its tag
FIFO (seed 2, 7.96 ns) and the writer's step into its walk counters (seed 3,
8.15 ns, logic that the change did not touch). Setup only was reported, and
hold was not checked.

## Resources

| One F copy (`unit_timing` synthesis) | LUT4 | CCU2C | FF | DPR16X4 | EBR | DSP |
|---|---|---|---|---|---|---|
| main | 10,148 | 1,916 | 15,039 | 187 | 71 | 56 |
| commit c4317c7 | 11,477 | 1,994 | 15,340 | 187 | 75 | 56 |

A 256 × 16 lane takes a block of its own, so the four lanes of each side cost
four EBRs per copy more than the two 512-word FIFOs. `make
build/synth/region/F.json` gives 75 EBRs, 56 DSPs, 11,435 and 11,486 LUT4 and
1,995 CCU2C per copy, against the Units table's 75 (71 before), 56 and 17,000
LUTs. `make variant-F` packs F with 171 of 208 EBRs (163 before) and 133 of
156 DSPs, and the region check passes:

    regions: engines  cells  66553  DSP 112/135  EBR 150/187  LUT  35237/ 55987  FF  30680/ 61247
    regions: every region holds its sites

S still packs with 189 EBRs and 117 DSPs.

## Top level

`tb/run_top.sh -v F -n normal` passed first (333 checks). `make sim-top`
stopped at F `c3`, and its later steps were then run one by one:

| Step | Result |
|---|---|
| checker self-test, port slice, read-capture sweep | pass |
| S `normal`, F `normal`, S `reset_mem` | pass (739, 333, 968 checks) |
| F `c3` | fail, 476 passed, 2 failed |
| S `writes`, `linkdrop`, `errors` | pass |
| F `irq` | fail, 956 passed, 2 failed |
| S `reset_cap +reset_land=write_burst` | pass |

Every datagram byte matched the model in both failed runs. Both failures are
shell checks around resets that main passes, and both are met because F's
traffic now has different timing:

    [  1566.023 us] FAIL HyperRAM 0 selected 105 ns after a RESET write of clk_mem or clk_cap, before the release
    [  2569.278 us] FAIL port rule, controller port (both partners): HyperRAM 2 engine port gave a response with controller reset 0, requester reset 1

The second is miss B of `runs/2026-12-22-reset-tests`, which already fails S
`reset_eng`, `c6` and `edge_eng`. The first is new. A copy of the tree with
`$display` lines in `hram_ctrl` (not committed) showed controllers 0 and 2
taking a command in the cycle in which their `drain_seen` rose, 70 ns after
the `RESET` bit, because `admit` is the register of that level and still high.
CS# fell 35 ns later. The specification's 0.1 µs for such a CS# predates that
register (commit 37cffb3). In the same copy, adding `!(drain_seen && io_open)`
to `accept` made F `c3` pass with every check (476). No shell file was changed
on this branch. `make mutants` runs F `c3` on the unchanged tree first, so it
fails on this branch as well until one of the two is fixed.

## Not run or not checked

- The full-size top-level runs (`make sim-top-full`), so F's frame time with
  the real controllers is not measured; the 60.64 ms of
  `runs/2026-12-22-full-size-top-level` is with one word a cycle.
- `make sim-top-all`, the netlist smoke test, the Icarus runs, coverage and
  any full-device place and route.
- S out of context, since S's logic did not change.
- `make mutants` as a whole. F01 and F02 alone were run
  (`flow/mutate.py --run F01 F02`) and caught by `make sim-engine`, F01 on the
  parser reset it was drawn from, now at line 787. No fault was drawn for the
  new code.
- No design review was held on the change. The bench memory still has no
  refresh and no real arbiter.
