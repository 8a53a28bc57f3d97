# Error and status tests

Four cases of the interface document had no test: `STATUS` [12] (window
busy), a skipped frame, counter saturation at 0xFFFF and a descriptor beyond
the engine's row limit. The engine memory crossing also relied on the
controller never giving a read word and a response in one cycle, and planted
fault F17 (the crossing's ready low after every take) survived its check
because nothing measured the command rate. Every run below used seed 1, the
CI cases and Verilator 5.046, on the RTL of commit a37bcad with the testbench
of this work. The only RTL change is a simulation hook in `regbank`.

## New checks

The scenarios are in `tb/top/scenarios_errors.svh`, and the verification
document gives what each checks (Errors and status). The interface document
now gives the outcome of a pair row past the row limit, which the copy does
not check.

| Run | Checks | Wall | Simulated | Result |
|---|---|---|---|---|
| S `window_busy` | 995 | 188 s | 4.21 ms | passed |
| F `window_busy` | 639 | 152 s | 3.74 ms | passed |
| S `skipped` | 1,461 | 309 s | 6.58 ms | passed |
| F `skipped` | 621 | 208 s | 5.23 ms | passed |
| S `saturate +counter_preset` | 1,471 | 270 s | 5.71 ms | passed |
| F `saturate +counter_preset` | 931 | 201 s | 4.99 ms | passed |
| S `row_limit` | 1,674 | 544 s | 12.26 ms | passed |
| F `row_limit` | 900 | 465 s | 11.06 ms | passed |
| F `c3` with the new port rules | 627 | 158 s | 3.99 ms | passed |
| `tb/mem/run_mem.sh` with the word and response check | 210 | 43 s with builds | 12.3 ms | passed |
| `tb/mem/run_port.sh` | 4 | 6 s with its build | 42 µs | passed |

The top-level builds took 112 to 136 s per variant. `make lint` passes, and
`make top-mem` passes in 21 s with its builds cached. On the final
testbench `make top-S-saturate`, `top-S-window_busy` and `top-S-skipped`
passed again with the same check counts, and the CI runs `top-F-irq` (1,267
checks, 349 s), `top-S-errors` (1,766), `top-S-reset_cap-write_burst` (980)
and `top-S-linkdrop` (2,859) passed with the new port rules.

In `window_busy` the read was started 5.7 µs into a training in service of
device 0. `STATUS` [12] was set in 4 of 5 polls and clear 65.2 µs after the
training began (bound 80 µs), in both variants.

In `skipped` both `clk_eng` resets were written 5.7 µs after copy 0 started
its frame, and camera 0 skipped a frame 696.8 µs after the second reset
(2.78 frame periods), in both variants. The end counters of S:

    camera 0: CAPTURED 14 DROPPED 0 ABORTED 2 SKIPPED 1
    camera 1: CAPTURED 15 DROPPED 1 ABORTED 0 SKIPPED 0
    camera 3: CAPTURED 15 DROPPED 1 ABORTED 2 SKIPPED 0

Copies 1 and 2 were between frames at the resets, and copy 3 was aborted
twice but did not skip, so only camera 0 is held to exactly one skip. The
frame that waited through the hold started at the release, so nothing of
camera 0 was dropped, against the first version of the scenario, which
expected a drop. That version also failed on the sequence numbers, because
the frame from before the skip came out after the release, and the checker
now learns them again after that frame.

In `saturate` `CAPTURED` [0], `RX_FRAMES`, `RX_ERRORS`, `TX_FRAMES` and
`LOST` read 0xFFFF in both variants. `LOST` rose by 2 from 0xFFFD at the
`clk_mem` reset in both, so an update that would pass 0xFFFF by more than
one copy was not reached.

In S `row_limit` pair 1 took a row of 260 pixels of 16 channels (4160 bytes).
Every copy finished its frames without an abort, 32 payloads were sent at
their lengths and all 32 differed from the model, the longest copy frame
took 2,073 µs, and the frames after the write-back were bit-exact. In F the
row was 520 pixels (8320 bytes), 20 of 20 payloads differed and the longest
copy frame took 1,985 µs.

## Command rate of the engine crossing

The port rule on the command rate judges an offer in the cycle after a take
while at most six commands are outstanding. In F `c3` it judged none:

    engine_cross[0].port.rate_rule: 1132 commands taken, 278 offered in the cycle after a take, 0 of these with room and taken, at most 8 outstanding
    engine_cross[0].port.rate_rule: offers after a take with 0 to 8 outstanding: 0 0 0 0 0 0 0 0 278
    engine_cross[1].port.rate_rule: 1383 commands taken, 580 offered in the cycle after a take, ...

The copy offers a command in the cycle after a take almost only when the
crossing is full, so F17 changes nothing that F `c3` sees. Of the runs in
the table above the rule judged offers only in S `row_limit`, two, both
taken, in the layer with the widened row. With F17 in a copy of the tree,
S `row_limit` (`TB_FAIL_FAST=1`) failed there after 157 s:

    FAIL port rule, engine memory port takes a command in the cycle after a take while two places are free: tb_top.g_s.dut.engine_cross[2].port.rate_rule refused a command after a take with 6 outstanding

So F17 is caught by a top-level run, but not by F `c3`, the check that its
row names. `python3 flow/mutate.py
--run F17 --jobs 2` gave "'tb/run_top.sh -v F -n c3' passes on the unchanged
tree in 293 s" and "F17 ... survived, a listed miss", with the same counts as
above. F17 stays in `tests/mutation/missed.tsv` with this reason. The
crossing's own bench measures the rate instead.

| `tb/mem/run_port.sh` | Unchanged | F17 |
|---|---|---|
| first 8 commands from idle | 8 cycles, 7 back to back | 15 cycles, 0 back to back |
| 400 commands, controller delay 4 | 1,073 cycles | 1,073 cycles |
| 400 commands, controller delay 40 | 2,445 cycles | 2,445 cycles |
| offers judged, refused | 19, 0 | 19, 19 |
| commands taken with a drain asked for | 0 | 0 |
| result | 4 passed | 6 failed |

The long runs take the same time with the fault, because the limit of eight
commands and the round trip set the rate. The closing check did not fail on
F17 either: the fault takes a command while closing only if a take falls in
the cycle in which the request arrives, which this run missed.

## Planted faults

Each check was seen to fail once. The RTL faults were edited by hand into
copies of the tree under `/tmp`, and each run used `TB_FAIL_FAST=1`.

| Fault | Run | First failure |
|---|---|---|
| `STATUS` [12] tied to 0 in `regbank` | S `window_busy` | STATUS 0x00ff2f01 with a window read behind a training |
| skip events not counted in `regbank` | S `skipped` | camera 0: SKIPPED 0 with every slot locked |
| counter sum wraps instead of saturating | S `saturate +counter_preset` | camera 0: CAPTURED 0x0000 one frame after 0xFFFE |
| read response with every word (`hram_ctrl`) | `tb/mem/run_mem.sh` | port 3: a read word and a response in one cycle |
| the same on port 1 only | S `normal` | port rule, engine memory port, clk_mem side: ... engine_cross[0].port.words_rule: a read word and a response in one cycle |
| F17 | `tb/mem/run_port.sh` | command refused in the cycle after a take with 1 outstanding |
| F17 | S `row_limit` | engine_cross[2].port.rate_rule refused a command after a take with 6 outstanding |
| `+plant=row_kept` | S `row_limit` | camera 0 frame 24 image 0 tensor 0 offset 0: 686 bytes differ, first at 2 (0x0c, model 0x00) |
| no `+counter_preset` | S `saturate` | CAPTURED reads 0x0000 after a preset of 0xfffe; is +counter_preset set? |

None of these is a row of `tests/mutation/faults.tsv`, because the runner
draws its rows at random from pools.

## The preset hook and synthesis

`regbank` stores a counter write's value instead of zero only under
`` `ifndef SYNTHESIS `` with `+counter_preset`. `read_slang` defines
`SYNTHESIS` (a two-branch test module gave the defined branch). The
unchanged `regbank` of commit a37bcad and the one with the hook were proved
equal with the proof of `flow/mutate.py` (`prove_equivalent`, Yosys
`equiv_simple` and `equiv_induct`), and the same proof failed with the hook
left in synthesis ("Found 16 unproven $equiv cells").

## Icarus

`tb/run_top.sh -s icarus -b -v S` fails in elaboration with Icarus 13.0, on
this tree and on an unchanged export of commit a37bcad alike. The build log
of the unchanged tree gives "rtl/mem/hram_ctrl.sv:769: error: This
assignment requires an explicit cast" four times and the same for
`out_reader.sv` lines 350 and 388. This tree's log stops at a type mismatch
of `piece_q` in `engine_pointwise.sv` line 380 and at the arrays passed to
`check_lost_rise` in `scenarios.svh`, a call that this work leaves as it was. No
four-state run was made.

## Not run

`make ci`, whose time with the three new S runs and the crossing bench in
the pool is not measured, the coverage and the rest of `make sim-top-all`.
The three S runs added to CI take 188, 309 and 270 s of wall time each on
one core, against 163 s for S `normal`.
