# Two shell paths pipelined at their cause

The routed shell trial `wide_rank` (shell packing trials) left two long
combinational paths inside shell units. On `clk_mem` HyperRAM unit 0's
controller took its `words` register through the data-slot compare, the
take and the port decode into `slice_wr_ready[3]`, across 14 rows to the
slice, and on through the slice's pop into its word count (15 logic
elements, 10.87 ns). On `clk_eng` the shell's side of engine crossing 2 took
the copy's `cmd_valid` after a 4.00 ns route through the command push, the
word count of the command and the sum of the words owed into `eng_wr_ready`
(13.47 ns). Both are fixed in the RTL without changing any port's cycles.
"Before" is commit b029ddd (`main`), "after" is commit 9bff2b3.

## Causes and fixes

**Controller's word pull.** The pull of a write word from a slice was the
take on the bus (`state`, `write`, `io_open` and `step` against
`DATA_FIRST + words`) or the drain of a refused write, decoded to the port.
The controller now works out from this cycle's state whether it pulls a word
in the next cycle and registers that per port (`pull_port`), with a flag for
a pull on the bus (`pull_bus`). In the cycle of the pull one LUT adds the I/O
block's open level and the port's close (`dropped`). The pull comes in the
same cycles as before. An assertion in `hram_ctrl` compares it in every
cycle with the pull decided the old way, and it fails on a copy with the
last word pulled one slot too late:

    [2250000] %Error: hram_ctrl.sv:540: Assertion failed in tb_mem.dut.controller: hram_ctrl: word pull 1000, expected 0000

The slice was not changed. Its count, word flag and read pointer take the
pull through two LUTs (the pop, then the choice between the two precomputed
outcomes), and its word ready through three. Writing the word ready as a
choice between two precomputed values, with the port's close folded in,
left Yosys's mapping at three levels, so that change was dropped.

**Engine crossing's command.** The copy's command now goes into registers on
the crossing's side (`held_write`, `held_addr`, `held_len`, and `cmd_valid`
and the crossing's own `cmd_ready` as `valid_seen` and `ready_seen`), and the
command is pushed into the command FIFO, the entry memory and the words owed
from these registers in the next cycle. Both readies are decided for the two
outcomes of the take from registers (`accept_idle`, `accept_offered`,
`write_ready_owed`, `write_ready_taken`, kept so that ABC leaves the take to
the last LUT), and the take picks one before the ready's register. Counting
the held command in the outstanding count, in the room of the command FIFO
and in the words owed gives the readies the same cycles as before. A write
word is counted as given on `eng_wr_ready` alone, which never rises without
room in the write FIFO, and whether words stay owed is decided from
`words_due == 0` and `== 1` and the held command instead of the 11-bit sum.
An assertion checks that decision against the sum while the crossing is
open. The closing rules now count a held command as outstanding.

**A CS# after the drain.** With both changes, `make sim-top` stopped at S
`reset_mem`, which passes at b029ddd:

    [  1650.383 us] FAIL HyperRAM 2 selected 105 ns after a RESET write of clk_mem or clk_cap, before the release

A command taken in the last cycle before `admit` fell reached CS# at 105 ns:
the request passes two `clk_ctl` registers (40 ns), the controller's
synchronizer (20 ns) and `admit` (10 ns), and a command taken then spends a
cycle in PLAN, one in its first slot and one to the pins, and CS# falls 5 ns
into the slot. The engine's commands now reach the controller one `clk_eng`
cycle later, which moved a take into that cycle; the controller's path is
the same at b029ddd. The take now also stops in the cycle the drain is seen,
so the latest CS# falls 95 ns after the write, inside the specification's
0.1 µs. The `hram_ctrl` figures below are after this change; before it the
controller reached 150.22, 152.11 and 155.23 MHz with 797 LUT4.

## Results

Out of context with `flow/unit_timing.sh` (`UNIT_SEEDS="1 2 3"`, 133 MHz,
`--placer static`), nextpnr-ecp5 0.11.1 and Yosys 0.69, three seeds side by
side. `mem_port_cdc` was placed at 133 MHz for both clocks, as in the unit
timing record, so its `clk_eng` figure is judged against the engine domain's
120 MHz (a third over 90 MHz) by hand; the script marks it FAIL below
133 MHz. Figures in MHz.

| Unit | Clock (target) | Before seed 1 | seed 2 | seed 3 | After seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| `hram_ctrl` with its slices | clk_mem (133) | 144.91 | 153.47 | 139.39 | 156.69 | 149.57 | 150.04 |
| `mem_port_cdc` | clk_mem (133) | 147.47 | 135.15 | 138.22 | 157.01 | 156.59 | 157.01 |
| `mem_port_cdc` | clk_eng (120) | 127.44 | 120.50 | 118.84 | 131.49 | 141.58 | 137.61 |

    before: unit_timing: mem_port_cdc seed 3 clk_eng 118.84 MHz (FAIL at 133.00 MHz)
    after:  unit_timing: mem_port_cdc seed 2 clk_eng 141.58 MHz (PASS at 133.00 MHz)

Logic levels from `flow/logic_depth.py` (LUT4 and CCU2C cells, each carry
cell counted) on the unit netlists. The controller's figure counts back from
the net `slice_wr_ready` to the last flip-flop (`--back`, added here) in a
netlist of `hram_ctrl` with the slices kept as modules.

| Path | Before | After |
|---|---|---|
| `hram_ctrl`: last flip-flop to `slice_wr_ready` | 8 | 1 |
| `burst_slice`: `out_wr_ready` to the next flip-flop (the word ready) | 3 | 3 |
| `mem_port_cdc`: `eng_cmd_valid` to the next flip-flop | 12 | 1 |
| `mem_port_cdc`: `eng_cmd_write` | 11 | 1 |
| `mem_port_cdc`: `eng_cmd_addr`, `eng_cmd_len` | 12 | 0 |
| `mem_port_cdc`: `eng_wr_data`, `eng_wr_strb` | 0 | 0 |

    before: logic_depth: eng_cmd_valid: 12 levels, ending at write_ready_next_LUT4_Z
    after:  logic_depth: eng_cmd_valid: 1 levels, ending at accept_next_LUT4_Z
    before: logic_depth: slice_wr_ready: 8 levels back, starting at next_dq_LUT4_Z_2_B_LUT4_Z_D_...
    after:  logic_depth: slice_wr_ready: 1 levels back, starting at slice_wr_ready_LUT4_Z_3

So from the controller's registers to the slice's word memory the pull now
meets three LUTs, and four to the slice's word ready, where it met eleven
levels and two carry chains. Out of context the longest `clk_mem` paths of
the controller after the change are register to register inside one side:
from `words` through two carry chains into the controller's own state (seeds
1 and 3, 6.39 and 6.66 ns), and inside slice 1 from its command registers
through the burst's word count into its word ready (seed 2, 6.69 ns). The
crossing's longest `clk_eng` path on all
three seeds runs from `eng_head` through the response pop and the count into
`eng_cmd_ready` (7.61 ns on seed 1).

| Unit | LUT4 before | after | CCU2C before | after | FF before | after |
|---|---|---|---|---|---|---|
| `hram_ctrl` | 789 | 803 | 123 | 134 | 415 | 420 |
| `mem_port_cdc` | 482 | 493 | 98 | 101 | 407 | 440 |

An intermediate version of the crossing, without the kept choices and with
the sum of the words owed, reached only 110.7 to 119.4 MHz on `clk_eng`, with
the take mapped four levels deep and the command's word count feeding the
ready through two carry chains.

## Simulation

`make ci JOBS=12` on the merge of this work with F's two-word word paths
(commit c7a4928) passed every top-level scenario of CI but one, and the port
slice's unit test, the memory sweep, the engine testbench and every planted
fault (11 caught, 2 proved equivalent). S `reset_mem`, which had shown the
late CS#, passes. F `irq` failed on the port rule of miss B in the reset
tests, which F's new timing now meets:

    tb/run_top.sh -v F -n c3
    run_top: passed, summary: 476 passed, 0 failed
    [  2570.048 us] FAIL port rule, controller port (both partners): HyperRAM 3 engine port gave a response with controller reset 0, requester reset 1
    run_top: FAILED, summary: 956 passed, 1 failed

Miss B is fixed in commit 667f0a0 (reset tests record), after which every CI
scenario passes.

## Not done

- No routed run of the shell or of either variant was made, so the effect on
  the 10.87 ns and 13.47 ns routed paths of `wide_rank` is not measured.
- The slice's word ready still takes the pull through three LUTs.
- The one-LUT mapping of `cmd_valid` and `cmd_write` rests on the kept
  wires and on Yosys's choice; it was read from the unit netlist only, not
  from the full-design netlist of either variant.
- Neither fix changes a crossing register, so the crossing list was not
  changed.
