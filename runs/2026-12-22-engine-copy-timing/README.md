# F engine copy back at 120 MHz out of context

Since the fix of miss F (commit 8ea4825, `runs/2026-12-22-reset-tests`) the F
engine copy missed the 120 MHz asked of it alone on seed 1, and seed 3, which
had not been run on those sources, reached only 109.04 MHz. Both worst paths
left a register beside a block RAM or counter, crossed the copy to shared
logic and came back in the same cycle. Two changes in the fetcher and the
engine port give each loop one crossing and fewer LUT levels. Nothing moves at
the copy's ports, and the F copy meets 120 MHz on seeds 1 to 3. "Before" is
commit 4f57453 (`main`, engine RTL of commit 8ea4825), "after" is commit
ed9430c.

## Causes

**Receive lane pops, seed 1.** The path starts at the head flag of port 0's
lane 0 (`head_valid`, beside the lane's block RAM at (22,44)), goes to the
port's shared pop logic at (62,33) and returns to the read clock enable of the
same block RAM. It passes five LUT4 levels (both heads valid, the pair take,
the port's pops, the lane's pop and the head load), with fanouts of 5, 7 and
12 on the last three nets. Yosys names the source after the pops:

    Info:   clk-to-q  0.40  0.40 Source reader.rx_pops_LUT4_Z_D_LUT4_B_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
    Info:    routing  2.94  3.34 Net reader.rx_pops_LUT4_Z_D_LUT4_B_Z_TRELLIS_FF_CE_Q[1] (22,44) -> (62,33)
    Info:    routing  2.42  7.20 Net reader.rx_pops[2] (62,35) -> (22,44)
    Info:      setup  0.26  8.66 Source reader.g_rx[0].g_lanes.g_lane[0].lane_fifo.storage.0.0.CEB
    Info: 1.55 ns logic, 7.11 ns routing

**Engine port's word pop, seed 3.** `write_word_pop` took `owed != 0` through
two LUTs from the owed count at (109,55), went to the writer's lanes at
(67,55), and came back into the 11-bit subtraction of the same count. That is
five LUT4 levels and six carry cells, with a fanout of 12 on the pop:

    Info:    routing  2.11  4.03 Net wr_ready_LUT4_B_1_D_LUT4_C_D[0] (110,56) -> (67,55)
    Info:    routing  2.21  6.42 Net wr_ready_LUT4_B_Z[2] (67,55) -> (109,55)
    Info: 2.20 ns logic, 6.97 ns routing

## Fixes

Each F receive lane decides its own pop (`lane_pop`) from registers and its
partner lane's head flag. A lane ignores its pop while its head is empty, and
while it holds a word the port's pop reduces to this lane being next in a
flush or an open burst, or to a pair take with the partner's head valid. The
port's pops still drive the lane turn, the word take and the reserved counts.

The engine port adds an accepted write's words to the owed count without the
pop, subtracts one in a second adder, and lets the pop choose between the two
sums. A registered flag (`owed_any`) holds `owed != 0` and is loaded from the
same two sums, so the pop is one LUT from flip-flops. S uses the same port.

Two simulation assertions compare the new terms with the old ones in every
cycle. Each stopped small F on a copy of the engine with its term broken (the
pair take left out of `lane_pop`, and `owed_any` loaded from the sum without
the pop):

    [2417000] %Error: engine_reader.sv:459: Assertion failed in tb_engine.variant_f.dut.g_copy[1].copy.reader.g_rx[1].g_lanes.unnamedblk1: engine_reader: port 1 lane 1 pop differs from the port's pops
    [9273000] %Error: engine_port.sv:138: Assertion failed in tb_engine.variant_f.dut.g_copy[1].copy.g_port[0].port: engine_port: owed flag 1 with 0 words owed

## Timing

`flow/unit_timing.sh engine_copy 120`, with `UNIT_PARAMS="-G PIXELS=2"` for F,
`UNIT_SEEDS="1 2 3"` for F and `"1 2"` for S, Yosys 0.69 and nextpnr-ecp5
0.11.1. Figures in MHz.

| Copy | Sources | LUT4 | CCU | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| F | before | 11,490 | 1,994 | 15,341 | 115.47 | 132.12 | 109.04 |
| F | after | 11,487 | 2,001 | 15,343 | 129.20 | 125.85 | 125.61 |
| S | before | 6,068 | 1,359 | 8,126 | 144.59 | 148.04 | not run |
| S | after | 6,050 | 1,365 | 8,127 | 144.15 | 145.54 | not run |

F's seeds 1 and 2 before equal the figures of the reset-tests record. Block
RAMs (75 and 42), LUT RAMs and multipliers are unchanged. The worst paths
after the change lie in logic that was not touched. On F seeds 1 and 2 they
run from the fetcher's `row_position` through the weight pick into the
enables of the load counters (7.74 and 7.95 ns), and on seed 3 from the
writer's `high_shifted` into the data input of a lane's block RAM (7.96 ns).

## Function

Yosys proved the changed modules equal to those of commit 4f57453, register
for register, with the steps of the equivalence proof in `flow/mutate.py`
(`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`). `engine_reader` with
`PIXELS=2` has 19,177 points proved, with the four lane pop nets left
unmatched because they differ while a head is empty. `engine_reader` with
`PIXELS=1` has 2,698 and `engine_port` 90. The port's proof failed on the copy
with `owed_any` broken. The proof script was not committed.

| Run | Result |
|---|---|
| `make lint` | no warning in either variant |
| `make sim-engine` | small S 201 passed, small F 94 passed, corrupt S caught (187 passed, 14 failed) |
| small S and F logs against commit 4f57453 | the same line for line, done cycles and command counts included, apart from the case path and Verilator's CPU time |
| `make -j3 top-F-irq top-F-c3 top-F-normal` | 957, 476 and 333 passed, none failed |
| `make -j3` of the six S CI scenarios | `linkdrop` 2,783, `errors` 1,506, `writes` 988, `reset_cap` in a write burst 973, `reset_mem` 968, `normal` 739 passed, none failed |
| `make -j3 top-slice top-mem top-selftest` | slice 10,090 and 14,049, memory 189 and self-test 15 passed |
| `flow/mutate.py --run F14 F15 --jobs 1` | both caught by `make sim-engine`, which passes on the unchanged tree |

The lines of F14 and F15 did not change or move, so their rows stand. The
lines of `engine_reader.sv` below the receive lanes moved down by 16. F01's
text stands nine times in that file, and the one nearest its recorded line is
still the one taken before, now line 818.

## Not checked

Hold was not reported. Seeds other than 1 to 3 (F) and 1 and 2 (S) were not
run, nor was the full device placed. The other scenarios of
`make sim-top-all`, the full-size runs, the netlist smoke test and the whole
of `make mutants` were not run, and no planted fault was drawn from the new
lines.
