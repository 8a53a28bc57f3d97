# Trained read capture, built

The review of the trained read capture found seven faults (design review,
Trained read capture, rows T1 to T7). The largest was T1: the budget counted
the fast change of the round trip (±0.15 ns) only in service, while the
training sweep meets it too. A sweep that reads the end of a run while the
round trip is long puts the midpoint up to 0.15 ns off, and in service the
round trip can be as much short. `flow/capture_budget.py` now sweeps with the
window moved by up to 0.15 ns either way and measures the chosen sample
against the window where it really is. The margin at 20 ps a step falls from
0.176 to 0.041 ns. It stays positive, so the design closes at the slowest
assumed step, but only just, and it does not close with tDSS and tDSH of
0.80 ns. The other rows were fixed in the documents: the moves go in slots 0
to 7 of the next pattern read (T3), a striped pair shares one timer (T2),
marker errors count only in port reads (T4), and the engine outcome of a
marker error (T5), the planted step's outcome (T6) and free register slots
(T7) are stated.

The design was then built. Every DQ and RWDS input of `hram_io` passes a
`DELAYF` that shares one load and one move with the other eight, and one
`IDDRX1F` edge is kept. `hram_ctrl` trains after the CR0 write and on every
request of `capture_pacer`, and the register bank gives `CAPTURE[d]`,
`CAPTURE_FAULTS[d]` (slots 61 to 64) and `FLAGS[10]`. `sim/ecp5` has a
`DELAYF` model written from the cell's ports and attributes, with 25 ps a
step unless `+delayf_step_ps` says otherwise.

## Budget

    capture_budget: round trip off by up to 0.150 ns during the sweep
    capture_budget: step 20 ps, duty 45 %: sweeping the window position
    capture_budget:   distance early 0.490 late 0.490, shortest run 60 codes, margin early 0.041 late 0.041
    capture_budget: step 20 ps, duty 50 %: sweeping the window position
    capture_budget:   distance early 0.530 late 0.530, shortest run 68 codes, margin early 0.077 late 0.077

Worst side, ns (`capture_budget.txt`, `capture_budget_tdss_0.80.txt`,
`capture_budget_shift_0.25.txt`):

| Case | Before T1 | After T1 |
|---|---|---|
| 20 ps a step, 45 or 55 % duty | 0.176 | 0.041 |
| 20 ps a step, 50 % duty | 0.212 | 0.077 |
| 25 ps a step, worst duty | 0.320 | 0.185 |
| 30 ps a step, worst duty | 0.464 | 0.329 |
| tDSS and tDSH 0.80 ns, 20 ps | 0.003 | −0.132, fails |
| tDSS and tDSH 0.80 ns, 25 ps | 0.140 | 0.005 |
| round trip off by 0.25 ns during the sweep, 20 ps | | fails |

At 18 ps a step (not a stated case, worked with the script's functions) the
margin is −0.016 ns at 45 % duty.

## Read-capture sweep

`tb/mem/run_mem.sh` trains at every point of tCKD 1.0 to 7.0 ns in 0.1 ns
steps, duty 45, 50 and 55 % and a DQ-to-RWDS skew of 0, +0.3 and −0.3 ns in
turn, and reads four bursts after each training.

| `DELAYF` step | Result | Kept samples from a change (after, before) | Shortest run | Longest training |
|---|---|---|---|---|
| 25 ps | 196 passed, 0 failed | 1.200, 1.100 ns | 88 codes | 59.7 µs |
| 20 ps | 196 passed, 0 failed | 0.990, 0.970 ns | 96 codes | 59.6 µs |
| 30 ps | 196 passed, 0 failed | 1.330, 1.260 ns | 84 codes | 59.7 µs |

    [ 11514.515 us] kept samples at least 1200 ps after and 1100 ps before a change, shortest run 88 codes, longest training 59.7 us
    [ 11514.515 us] training with a planted DQ skew of 3.7 ns
    [ 11795.915 us] 183 sweep points, 0 with wrong bytes, 0 bursts timed out
    summary: 196 passed, 0 failed

Each of the 183 points gave a passed training whose edge, code and run equal
the rule applied to its 64 pass bits, and four exact reads. No capture fault
was reported over 184 trainings. With the planted 3.7 ns skew the in-service
training failed, its restore failed, the device went down with one fault and
a read aborted. After a `clk_cap` reset the start-up training tried three
times (three pattern writes, three more faults), and without the skew the
next start-up training passed. The runs take about 30 s each.

For row T6 the bench steps the round trip after a training at tCKD 3.0 ns.
A step of +0.5 ns left four reads exact. A step that put the sample 0.25 ns
past the end of the DQ window, before RWDS changed, gave wrong bytes with
every read complete and no capture fault:

    [ 11582.135 us] trained sample 1600 ps from the next change, step of 1850 ps past it: 448 bytes wrong, 0 reads cut short

With these two checks the sweep has 198 checks (the table above was taken
before they were added, with 196).

## Planted faults

Two faults were planted by hand in copies of the tree to see the sweep fail:

| Fault | Outcome |
|---|---|
| `DIRECTION` tied high on DQ[0] | `CFLAG` fails every try, the device goes down (`CAPTURE` 0x01040000), 163 checks failed |
| chosen code 8 codes above the run's midpoint | the rule check fails at every point ("chose edge 1 code 70 run 124, the rule gives edge 1 code 62 run 124"), 78 checks failed |

`flow/mutate.py --draw read-capture` drew F21 to F24 from the lines of commit
4ed2cb0, and F25 after F21 could not be proved equivalent.

`python3 flow/mutate.py --run` on the faults whose lines are in the changed
files, on the final tree:

    mutate: F22 rtl/mem/hram_ctrl.sv:762 constant-plus-one: caught by 'tb/mem/run_mem.sh' in 38 s (run_mem: FAILED, exit status 1, summary: 192 passed, 1 failed)
    mutate: 8 faults caught, 2 proved equivalent, 1 listed misses (F21)

| Fault | Line | Outcome |
|---|---|---|
| F05, F13, F16 | controller drain, register bank, word pull | caught by F `c3` |
| F06 | CR0 start | caught by the sweep |
| F07, F12 | register bank widths | proved equivalent |
| F21 | `mover_slots` one bit wider | survives, listed miss (equivalent by reading, not provable in `hram_ctrl`) |
| F22 | start-up tries 2 instead of 3 | caught by the planted skew's three pattern writes |
| F23 | RWDS level of even bytes inverted | caught |
| F24 | a training starts at every idle cycle | caught |
| F25 | byte count ignored | caught |

## Other checks

`tb/mem/tb_delayf.sv`, which `run_mem.sh` now runs first, passed its six
checks in Verilator and Icarus, and failed three of them with the sense of
`DIRECTION` turned round in a copy of the model:

    tb_delayf: FAIL, ten moves up, 0 ps, flag 1
    run_mem: DELAYF model FAILED in build/tb/mem/delayf/tb_delayf

`make -j3 sim-top` on the final tree (commit aced4b6) passed every job: the
ten CI scenarios, the slice test, the checker self-test and the sweep (198
checks).

| Scenario | Checks passed, none failed |
|---|---|
| S `reset_mem` | 973 |
| S `errors` | 1764 |
| S `linkdrop` | 2857 |
| S `writes` | 1238 |
| S `reset_cap`, reset in a write burst | 978 |
| S `marker` | 1151 |
| S `normal` | 749 |
| F `normal` | 485 |
| F `c3` | 625 |
| F `irq` | 1265 |

Every run reads
`CAPTURE[d]` with bit 16 set and a run of 124 codes (for example
0x06017c3e), `CAPTURE_FAULTS[d]` 0 and `LAYERS` unchanged after a write to
`CAPTURE_FAULTS[0]`.

Before the fix of the answer rules, the first S `normal` run failed 137 checks:

    FAIL port rule, every command taken from an engine answered within 20 us: ... the command taken at 1006.545 us has no response

A training holds the ports for about 60 µs by design, so both rules now leave
the training time out, and the 20 µs limit is unchanged.

`make lint` passes for both variants. `tests/cases/capture_pack/run.sh` passed
5 of 5 in 35 s, and the built `hram_unit` placed its nine `DELAYF` and
`IDDRX1F` cells in the I/O cells of the HyperRAM 0 pins with no warning.
`make pack VARIANT=S` packed the full design with no warning (36 `DELAYF`,
41 `IDDRX1F`, 65,368 of 83,640 LUT4, 78 %). F was not synthesized or packed.

`hram_unit` synthesized alone with `synth_ecp5`:

| | Before | After |
|---|---|---|
| LUT4 | 866 | 1,119 |
| Flip-flops | 660 | 799 |
| Carry cells | 137 | 166 |

`pytest tests/flow/test_capture_budget.py` passed 9 of 9, and the crossing
and document tests passed.

## Marker error in an engine read

The new S scenario `marker` holds RWDS high on byte 1 of the next engine read
of HyperRAM 0 a third of the way through a selected frame (row T5):

    [  1671.546 us] HyperRAM 0: RWDS held high on byte 1 of the next engine read
    [  1682.243 us] engine copy 0: frame aborted after 15720 cycles
    [  4512.974 us] camera 0: CAPTURED 9 DROPPED 0 ABORTED 1 SKIPPED 0
    [  4606.774 us] HyperRAM 0: CAPTURE 0x0a017c3e CAPTURE_FAULTS 1
    run_top: passed, summary: 1151 passed, 0 failed

In a copy of the tree whose controller never counts a marker error of a port
read, the same scenario failed its check:

    [  4726.574 us] FAIL marker error: 1 planted, CAPTURE_FAULTS 0, ABORTED 1, FLAGS 0x000000bc

The scenario is in CI (`TOP_RUNS_S`) and adds one job of about 240 s.

## Not checked

The `DELAYF` model has one step for all nine cells, no tolerance and no
mismatch, and `IDDRX1F` is ideal, so the sweep shows that training finds a
code inside the model's window and not that the budget's margins hold. The
top-level scenario for row T2 (a striped pair whose first start-up try
failed, with a camera row during a timer training) is not written, and row T6 is checked only in the
model's 4.1 ns window, not at the budget's 0.49 ns position. An in-service training that
fails while the previous setting still passes (bit 17) and a reset of
`clk_mem` or `clk_cap` in each step of a training were not run. Row H1 (the
output reader stalls behind a device that is down) is not fixed.
