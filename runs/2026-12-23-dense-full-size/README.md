# Dense mode at full size and at 512 input channels

Two open checks of the dense mode were taken up: the full-size top level with
the largest allowed dense set of each variant, and a dense pair of 512 input
channels that must stream its blocks. The sources are those of commit
e35daa1 for the full-size runs and of commit 4e9e0bb for everything else. The
RTL is that of commit e5a5833 throughout, because only the testbenches, the
case generator and the Makefile changed. The tools were Verilator 5.046 and
Python 3.11.7 with NumPy 2.4.6.

## Full-size top level with a dense set

`make sim-top-full-dense` writes two cases and runs them in parallel, each
with spread camera phases as in `full-S-spread` and `full-F-spread`:

    python3 model/gen_cases.py --case full_s --dense 1,2,3,4,6 --out build/tb/cases/full_s_dense
    python3 model/gen_cases.py --case full_f --dense 1,2,4 --out build/tb/cases/full_f_dense
    tb/run_top.sh -v S -c build/tb/cases/full_s_dense -n normal -t 16200 -l spread +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report +cam_start_us=0,8333,16667,25000
    tb/run_top.sh -v F -c build/tb/cases/full_f_dense -n normal -t 16200 -l spread +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report +cam_start_us=0,0,16667,0

The generator judges the set with the dense budget and exits with an error
when it does not fit. It puts the set's frame limit with the reserve into
`case.json`, and the testbench holds every copy's longest frame to it instead
of the 66.7 ms period. The figures come from `python3 model/budget.py
--dense`:

| Figure | S, pairs 1, 2, 3, 4, 6 | F, pairs 1, 2, 4 |
|---|---|---|
| Budgeted frame | 60.59 ms | 61.09 ms |
| Frame limit with the reserve (`+frame_limit_us`) | 62.302 ms (deadline) | 62.444 ms (period) |
| Worst latency after a whole 30 ms wait, results queued | 97.04 ms | 94.78 ms |
| `WAIT_LIMIT` while the set runs, at most | 30 ms | 30 ms |
| Engine testbench at full size, commit f79dcef | 61.44 ms | 61.75 ms |

No allowed set needs a `WAIT_LIMIT` below its reset value. A set is allowed
only when 30 ms + its frame with the reserve + the queued results fit 100 ms,
so the limit that the interface document asks for is always the full 30 ms.
The first commit wrote the register when a set needed less, which could
never happen, and the next one took that out. The testbench still keeps a
lower `WAIT_LIMIT` that a host script writes, instead of overwriting it with
its own scaled value.

The `budget` figure in the testbench's `report: copy` line is the sum of the
per-layer budget in `budget.txt`, which leaves out the measured extra cost of
S pair 2 and F pairs 1 and 2. It reads 60.370 ms in S and 59.909 ms in F,
against 60.59 and 61.09 ms above. The check uses the frame limit from the
budget itself.

Before the runs, the changed generator was checked at CI size:

| Check | Result |
|---|---|
| `ci_s_dense_0_1_2`, `ci_f_dense_0_1_2`, `ci_s_dense_0_1`, `ci_f_dense_0_1` regenerated | same bytes as committed |
| `ci_s`, `ci_f` regenerated | same, but for a `budget.txt` that the committed folders never had |
| S `normal` on the regenerated `ci_s_dense_0_1_2`, `+engine_report` | 752 checks, pass |
| The same with `+frame_limit_us=10` | 748 passed, 4 failed (`FAIL copy 0: longest frame 0.361 ms, limit 0.010 ms`, and copies 1 to 3) |
| The same case with `reg 020 000000c8` added to `host.txt` | `WAIT_LIMIT 200 us, LINK_LIMIT 376 us`, 739 checks, pass |
| `--case full_f --dense 3` | exit 1, "frame 62.51 ms, 63.76 ms with the reserve, and 2.97 ms of queued results exceed the 66.7 ms period" |
| `--case full_s --dense 1,2,3,4,6,12` | exit 1, "latency 98.86 ms, 100.11 ms with the reserve, exceeds the 100 ms deadline" |

The two runs were started at 22:07 on the shared machine. They simulated
about 28 µs of simulated time a second, so each needed about 3 hours for its
300 ms, and both were ended at about 200 ms (S) and 217 ms (F) simulated,
after 2 h 10 min, when the job that started them stopped. Every checked
result was bit-exact and no check had failed, but only two of the four
processed frames per camera had been checked and no summary was written, so
neither run has passed. The figures below are the last ones in their logs.

| Figure at 200 ms (S) and 217 ms (F) simulated | S | F |
|---|---|---|
| Frames checked bit-exact, tap and final map | 0 and 2 of every camera | 0 and 2 of cameras 0 and 2 |
| Copy frame, every frame so far | 5,494,852 to 5,494,854 cycles, 61.059 ms | 5,504,145 to 5,504,149 cycles, 61.162 ms |
| Against the budget | 60.59 ms, +0.8 % | 61.09 ms, +0.1 % |
| Against the frame limit | 62.302 ms | 62.444 ms |
| Largest latency so far | 61.641 ms | 62.619 ms |
| Dropped and aborted frames | read only at the end of the run | likewise |

The top level ran the dense pairs faster than the engine testbench did on
commit f79dcef (61.44 and 61.75 ms), mainly in S pair 2 (423,665 cycles
against 448,137) and F pair 1 (541,192 against 553,385). F pair 1 is still the
layer furthest over its line in `budget.txt`, 13 % over, because that line
leaves out its measured cost. With spread phases no frame waits for its copy,
so the latency is the frame plus the results on the wire, far below the
97.04 and 94.78 ms that the budget allows after a whole wait.

    engine copy 0: frame done after 5494852 cycles (61.059 ms), 14 layers   (S)
    camera 0: frame 0 (image 0) checked, latency 61641.485 us               (S)
    engine copy 0: frame done after 5504145 cycles (61.162 ms), 14 layers   (F)
    camera 0: frame 0 (image 0) checked, latency 62618.626 us               (F)

## Dense pair of 512 input channels

`python3 model/gen_cases.py --case ci_s_wide --dense 2` (and `ci_f_wide`)
writes `tests/cases/ci_s_wide_dense_2` and `ci_f_wide_dense_2`. Pair 1 widens
16 channels to 512 at stride 2, and dense pair 2 takes that map (8 × 6 pixels
in S, the row limit at 512 channels, and 11 × 6 in F) to 20 channels. Its two
blocks of 128 groups have 512 records, so the cached flag is allowed and is
set, but they need 2 × 258 = 516 slots, more than a half of the weight
buffer. The copy must therefore stream them once per band, in two bands of 4
and 2 rows. `tb/engine/run.sh wide S|F` runs the case, and `wide-corrupt S|F`
runs it with one expected byte of pair 2 flipped.

| Run | Checks | Result |
|---|---|---|
| `wide S` | 187 | pass |
| `wide F` | 91 | pass |
| `wide-corrupt S` | 173 passed, 14 failed | pass, every failure is the flipped byte |
| `wide-corrupt F` | 85 passed, 6 failed | pass, every failure is the flipped byte |

The pair's weight reads are 1.61 times its image of 21,072 bytes, which is
the depthwise section once and both blocks in each of the two bands. A
cached layer reads 1.00 times.

    layer      G  wc     cycles       ms   budget   ratio   mem wait   wait   busy    in x    wt x
    pair 2     4 yes      73513    0.817    0.751    1.09      10528  14.3%  57.3%    1.00    1.61   (S)
    pair 2     4 yes      39836    0.443    0.555    0.80       6476  16.3%  89.1%    1.00    1.61   (F)

`make sim-engine` now runs `wide S`, `wide F` and `wide-corrupt F` after the
earlier cases, and it passed every run. The new runs share the builds of the
earlier ones and take a few seconds each.

### Abort round started into a closed port

The first form of the case (pair 2 with 24 channels in three blocks and the
cached flag clear) failed in F on three checks, and so does the committed
case with the bench of commit e5a5833:

    interface 2: done after 35 cycles, tag 62, abort 1, 0 commands
    FAIL: interface 2: done_abort 1, expected 0
    FAIL: interface 2: conv1_done before done
    FAIL: interface 2: done after 0 of 4 layers

The bench closes F copy 1's second port for 300 cycles at two fifths of the
frame, and in this case copy 1 finished its abort 262 cycles after the port
closed and reported done. The bench then started the next round 16 cycles
later, while the port was still closed, and the copy aborted that frame at
once, as a copy must when its port is shut. The scheduler never starts a
copy whose crossing is closed, so the bench was at fault. It now waits for
every port to open before the HyperRAM-like round. The reset round is left
as it was, because its frames must start in the first cycle after the
release.

| Bench | `wide F` | `wide S` | `small`, `dense`, `corrupt` |
|---|---|---|---|
| commit e5a5833 | 84 passed, 3 failed | 187, pass | pass |
| commit 4e9e0bb | 91, pass | 187, pass | pass, same check counts |

### Top level

The wide cases were also run at the top level by hand. With the CI camera
frames of 250 µs, every camera dropped frames (S 4 each, F 2 each) and the
run failed on those counts alone, because an S copy takes 1.20 ms for this
network, more than two camera frames. With `+frame_us=1000` both pass:

| Run | Checks | Copy frame | Largest latency |
|---|---|---|---|
| `tb/run_top.sh -v S -c tests/cases/ci_s_wide_dense_2 -n normal +frame_us=1000` | 299, pass | 1.200 ms | 1.267 ms |
| `tb/run_top.sh -v F -c tests/cases/ci_f_wide_dense_2 -n normal +frame_us=1000` | 281, pass | 0.738 ms | 0.802 ms |

These runs are not in `make sim-top`.

### Planted faults

`python3 flow/mutate.py --run F27 F26 F28 F29` with the new `make sim-engine`
caught F26 (in `dense S`), F28 (in `small S`) and F29 (in `dense S`), and
F27 survived as its listed miss, as before. The unchanged tree passed in
151 s.

## Not run

The full-size runs were not seen to their end, so the check of four frames
per camera, the drop counters and the final summary are still open. `make
ci` from a clean clone, a full `make mutants`, `make lint` and `make
test-flow` were not run, and no RTL changed. `make test-model` passed (193
tests, 22 model faults caught), as did `tests/flow/test_documents.py`. The
wide cases were not run under Icarus.
