# Full-size top-level runs

Both variants ran at full size in the top-level testbench, each twice: once with the cameras' phases spread and once with them aligned. All four runs ended with every check passed. Every camera had four processed frames checked byte for byte against the model, no frame was dropped, aborted or skipped, and the largest latency was 57.1 ms in S and 63.6 ms in F against 100 ms. The aligned runs show the longest wait that fixed camera phases give, which is the wait at the MAC for the other copies' results.

The RTL was that of commit bed3c1b and the testbench that of commit b43e3e6. The cameras sent 1280×720 frames at 74.25 MHz in a 3300×750 frame (33.3 ms), S cropped 720×720 and resampled to 224×224, F cropped 1260×720 and resampled to 448×256, and the engine ran the reference network with random 2:4 weights (seed 1). Verilator 5.046 ran each simulation on one thread, all four in parallel on a shared machine.

```
make sim-top-full
```

which ran

```
python3 model/gen_cases.py --case full_s --out build/tb/cases/full_s
python3 model/gen_cases.py --case full_f --out build/tb/cases/full_f
tb/run_top.sh -v S -c build/tb/cases/full_s -n normal -t 16200 -l spread +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report +cam_start_us=0,8333,16667,25000
tb/run_top.sh -v S -c build/tb/cases/full_s -n normal -t 16200 -l aligned +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report +cam_start_us=0,0,0,0
tb/run_top.sh -v F -c build/tb/cases/full_f -n normal -t 16200 -l spread +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report +cam_start_us=0,0,16667,0
tb/run_top.sh -v F -c build/tb/cases/full_f -n normal -t 16200 -l aligned +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report +cam_start_us=0,0,0,0
```

| Run | Summary line | Simulated | Wall time |
|---|---|---|---|
| S spread | `summary: 15522 passed, 0 failed` | 318.300 ms | 7,912 s |
| S aligned | `summary: 15522 passed, 0 failed` | 295.262 ms | 6,691 s |
| F spread | `summary: 17552 passed, 0 failed` | 316.909 ms | 7,100 s |
| F aligned | `summary: 17552 passed, 0 failed` | 301.729 ms | 6,472 s |

The simulations ran at 40 to 47 µs of simulated time per second, and `make sim-top-full` took 2 hours 12 minutes. Two Verilator threads were tried first on the CI case of S, which gave the same 713 checks at 17 µs/s against 51 µs/s with one thread, so the runs used one.

## Cameras

Each camera sent seven frames and then stopped, so its processed frames were 0, 2, 4 and 6. `CAPTURED` was 7, and `DROPPED`, `ABORTED`, `SKIPPED` and `STALE` were 0 for every camera. S sent 1,184 datagrams (16 frames of 74) and F 1,344 (8 frames of 168), every one in its own Ethernet frame.

| Run | Camera | Processed | Latency of frames 0, 2, 4 and 6 (ms) | Largest |
|---|---|---|---|---|
| S spread | 0 to 3 | 4 each | 55.06, 55.06, 55.06, 54.74 (every camera) | 55.06 |
| S aligned | 0 | 4 | 55.06, 55.06, 55.06, 54.74 | 55.06 |
| S aligned | 1 | 4 | 55.73, 55.73, 55.73, 55.39 | 55.73 |
| S aligned | 2 | 4 | 56.40, 56.40, 56.40, 56.05 | 56.40 |
| S aligned | 3 | 4 | 57.06, 57.06, 57.06, 56.70 | 57.06 |
| F spread | 0 and 2 | 4 each | 62.10, 62.10, 62.10, 61.72 (both cameras) | 62.10 |
| F aligned | 0 | 4 | 62.10, 63.59, 62.10, 61.72 | 63.59 |
| F aligned | 2 | 4 | 63.59, 62.10, 63.59, 63.21 | 63.59 |

With spread phases every frame's results go out alone. With aligned phases every copy reports done within a few cycles of the others, and each result waits for those queued ahead of it, 0.67 ms per S frame and 1.49 ms per F frame. Camera 3 in S and camera 2 in F (or camera 0, as the done order of the two F copies alternated) wait longest, as the specification's Budgets section derives: 54.48 + 4 × 0.65 = 57.1 ms in S and 60.64 + 2 × 1.49 = 63.6 ms in F. No frame waited for its copy, because every copy had its results read and could start again at least 9.6 ms (S) and 3.1 ms (F) before its camera's next selected frame ended. The 30 ms `WAIT_LIMIT` case of the specification's worst latency needs a rejoin at a new phase and was not run at full size.

Frame 6 ran after its camera had stopped, with no camera writes beside it, and took 0.3 ms (S) and 0.37 ms (F) less than frames 0 to 4. Its latency is lower by the same amount. The figures below for layers are therefore the means of frames 0, 2 and 4.

## Engine copies

| Run | Copy | Frame time of frames 0, 2, 4 and 6 (ms) | Longest | Budget |
|---|---|---|---|---|
| S spread | 0 to 3 | 54.480, 54.480, 54.480, 54.170 (copy 0; copies 1 to 3 alike) | 54.480 | 53.9 |
| S aligned | 0 to 3 | 54.481 to 54.482, frame 6 54.172 | 54.482 | 53.9 |
| F spread | 0 and 1 | 60.640 to 60.643, frame 6 60.272 | 60.643 | 59.0 |
| F aligned | 0 and 1 | 60.640 to 60.645, frame 6 60.273 | 60.645 | 59.0 |

Every frame fits the 66.7 ms period, with 12.2 ms to spare in S and 6.0 ms in F. The top-level frame is 0.5 ms shorter than the engine testbench's in both variants (54.98 and 61.11 ms there). The memory-bound S pair 2 takes 4.39 ms here against 4.67 ms there, so the controller and device model move a burst in less time than the 27 CK cycles of overhead that the bench's memory model charges. The overhead per burst was not measured.

The budget column is that of the specification's Budgets section as corrected in commit 3f1a3be (`runs/2026-12-22-f-frame-time`). The runs' own report lines compare against the budget that `model/gen_cases.py` wrote into the case when the runs started, which was the older arithmetic (53.6 ms in S, 57.4 ms in F).

Per layer, mean over all copies and frames 0, 2 and 4 of the aligned runs. Stall cycles are `clk_eng` cycles in which a port of the copy waits on memory and no word moves, and busy is the share of time that CS# of the copy's busier device is low. The spread runs agree with these within a few cycles a layer.

| Layer | S budget (ms) | S cycles | S ms | S ratio | S stall cycles | S busy | F budget (ms) | F cycles | F ms | F ratio | F stall cycles | F busy |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| conv1 | 3.935 | 354,734 | 3.941 | 1.00 | 40,762 (11.5 %) | 65.9 % | 4.504 | 407,011 | 4.522 | 1.00 | 15,686 (3.9 %) | 66.2 % |
| pair 1 | 5.097 | 463,074 | 5.145 | 1.01 | 76,548 (16.5 %) | 77.0 % | 5.306 | 521,398 | 5.793 | 1.09 | 12,128 (2.3 %) | 78.0 % |
| pair 2 | 4.828 | 394,892 | 4.388 | 0.91 | 91,660 (23.2 %) | 90.2 % | 5.416 | 528,671 | 5.874 | 1.08 | 21,484 (4.1 %) | 77.4 % |
| pair 3 | 5.296 | 482,502 | 5.361 | 1.01 | 45,288 (9.4 %) | 51.4 % | 4.682 | 425,156 | 4.724 | 1.01 | 12,504 (2.9 %) | 65.2 % |
| pair 4 | 2.631 | 232,994 | 2.589 | 0.98 | 45,132 (19.4 %) | 79.3 % | 2.840 | 282,643 | 3.140 | 1.11 | 16,294 (5.8 %) | 74.3 % |
| pair 5 | 3.982 | 365,756 | 4.064 | 1.02 | 23,540 (6.4 %) | 37.6 % | 4.413 | 399,981 | 4.444 | 1.01 | 13,266 (3.3 %) | 38.7 % |
| pair 6 | 2.319 | 208,735 | 2.319 | 1.00 | 27,198 (13.0 %) | 58.7 % | 2.804 | 252,038 | 2.800 | 1.00 | 17,682 (7.0 %) | 53.6 % |
| pairs 7 to 11, each | 3.937 | 366,067 | 4.067 | 1.03 | 40,161 (11.0 %) | 47.1 % | 4.372 | 398,120 | 4.424 | 1.01 | 34,775 (8.7 %) | 45.5 % |
| pair 12 | 2.233 | 202,610 | 2.251 | 1.01 | 24,821 (12.3 %) | 51.9 % | 2.740 | 247,095 | 2.745 | 1.00 | 17,376 (7.0 %) | 45.4 % |
| pair 13 | 3.937 | 367,333 | 4.081 | 1.04 | 63,897 (17.4 %) | 65.5 % | 4.404 | 402,775 | 4.475 | 1.02 | 60,365 (15.0 %) | 61.1 % |
| frame | 53.946 | | 54.477 | 1.01 | | | 58.971 | | 60.637 | 1.03 | | |

Every S layer is within 4 % of its budget, and so is every F layer but pairs 1, 2 and 4, which take 8 to 11 % longer. Their cause is in the engine copy: its row fetcher and its output writer each move one halfword per `clk_eng` cycle, which in those layers is almost as little as the two devices deliver (`runs/2026-12-22-f-frame-time`). The stall cycles are few in F because a copy that is held by its own word paths seldom waits on a port.

## HyperRAM load

Each device's bytes were counted in the device model over a steady window of two processed periods, from the end of its camera's frame 2 to the end of its frame 6 (133.3 ms). The window holds two engine frames, four camera frames and two sets of result reads. The figures were the same in the spread and aligned runs.

| Device | Read | Written | Total | Of 140 MB/s | CS# low | Specification (Budgets) |
|---|---|---|---|---|---|---|
| S, each of 0 to 3 | 47.8 MB/s | 29.4 MB/s | 77.2 MB/s | 55 % | 48.9 % | 78.2 MB/s (56 %) |
| F, even (0 and 2) | 31.0 MB/s | 33.5 MB/s | 64.5 MB/s | 46 % | 40.4 % | 64.5 MB/s (46 %) |
| F, odd (1 and 3) | 51.7 MB/s | 33.5 MB/s | 85.2 MB/s | 61 % | 53.3 % | 86.3 MB/s (62 %) |

Over the run, reads averaged 124 bytes a burst on the S devices and the odd F devices and 128 bytes on the even F devices, and writes 98 bytes (S) and 111 bytes (F). Every transfer used the double latency, and no device model reported an error.

Over the whole run from the first frame start, which includes the camera start and the drain after the last frame, the loads were 69.3 MB/s (S aligned), and 56.5 and 74.9 MB/s (F aligned, even and odd). The devices that carry weights read about 1 MB/s less than the specification's figure, and the even F devices, which carry none, match it exactly. The engine testbench found the same: a streamed layer reads its depthwise records once, not once per band as the budget counts them. The customer's estimate of 56 and 60 MB/s leaves out the weights, as the specification says.

## Second set, commit b3059c0

`make sim-top-full` ran again on the sources of commit b3059c0, in 2 hours 16 minutes, which hold the
drained HyperRAM reset, the CR0 write, the `LOST` counter and the pipelined
camera multipliers, writer and engine crossing. The register slices of the
box interfaces (commit 9e94254 and later), the drain of refused writes from
slot 15 and the engine port's closing came after it and were not run at full
size.

| Run | Summary line | Largest latency | Copy frame time, mean (longest) |
|---|---|---|---|
| S spread | `summary: 15526 passed, 0 failed` | 55.06 ms (every camera) | 54.40 ms (54.48 ms) against 53.95 ms |
| S aligned | `summary: 15526 passed, 0 failed` | 55.06, 55.73, 56.40, 57.06 ms (cameras 0 to 3) | 54.40 ms (54.48 ms) against a budget of 53.95 ms |
| F spread | `summary: 17556 passed, 0 failed` | 62.10 ms (cameras 0 and 2) | |
| F aligned | `summary: 17556 passed, 0 failed` | 62.11 and 63.60 ms | 60.55 ms (60.64 ms) against 58.97 ms |

Every camera had four processed frames checked, none dropped, aborted or
skipped. The HyperRAM load in the steady window is the same as in the first
set: 77.2 MB/s per S device, 64.5 MB/s on F's even devices and 85.2 MB/s on
its odd ones, against 140 MB/s. The largest latency and the F frame time
repeat the first set's to within 10 µs, so the changes between the two
commits moved neither.

## Third set, commit 9b6fc47

`make sim-top-full` ran on the sources of commit 9b6fc47 (the fixes of reset
misses C to G merged, F's two-word word paths, the pipelined shell paths and
the fix of miss B), in a worktree of its own, on a machine shared with the
other runs of this record's day. The simulations ran at about 25 µs of
simulated time per second, half the rate of the first set. A set started on
commit 033f7b4 two hours earlier was stopped at 221 to 250 ms to free cores
for this one; its partial logs agree with this set's frame times to the
microsecond.

| Run | Summary line | Simulated | Wall time |
|---|---|---|---|
| S spread | `summary: 15548 passed, 0 failed` | 318.307 ms | 13,266 s |
| S aligned | `summary: 15548 passed, 0 failed` | 295.269 ms | 11,320 s |
| F spread | `summary: 17578 passed, 0 failed` | 314.081 ms | 11,374 s |
| F aligned | `summary: 17578 passed, 0 failed` | 298.900 ms | 10,477 s |

In all four runs every camera had four processed frames (0, 2, 4 and 6)
checked byte for byte, `CAPTURED` was 7 and `DROPPED`, `ABORTED` and
`SKIPPED` 0 for every running camera.

| Run | Camera | Latency of frames 0, 2, 4 and 6 (ms) | Largest |
|---|---|---|---|
| S spread | 0 to 3 | 55.06, 55.06, 55.06, 54.74 | 55.06 |
| S aligned | 0 | 55.07, 55.06, 55.06, 54.74 | 55.07 |
| S aligned | 1 | 55.73, 55.73, 57.07, 56.05 | 57.07 |
| S aligned | 2 | 56.40, 56.40, 55.73, 55.39 | 56.40 |
| S aligned | 3 | 57.07, 57.07, 56.40, 56.70 | 57.07 |
| F spread | 0 and 2 | 59.48, 59.48, 59.48, 58.89 | 59.48 |
| F aligned | 0 | 59.48, 59.48, 59.48, 58.89 | 59.48 |
| F aligned | 2 | 60.98, 60.98, 60.98, 60.38 | 60.98 |

The largest latency is 57.07 ms in S and 60.98 ms in F, both with aligned
phases, against 100 ms. The order in which S's copies report done now varies
from frame to frame, so the longest wait moves between cameras 1 and 3.

| Run | Copy | Frame time of frames 0, 2, 4 and 6 (ms) | Budget |
|---|---|---|---|
| S spread | 0 to 3 | 54.481, frame 6 54.171 | 53.97 |
| S aligned | 0 to 3 | 54.481 to 54.483, frame 6 54.172 to 54.173 | 53.97 |
| F spread | 0 and 1 | 58.024 to 58.025, frame 6 57.437 | 58.05 |
| F aligned | 0 and 1 | 58.025, frame 6 57.438 | 58.05 |

F's copy now takes 58.025 ms at the top level, against 60.64 ms with its
one-word paths in the sets above and 58.05 ms in the specification's budget
with the wider paths (`python3 model/budget.py`), so F meets its budget here.
S is unchanged at 54.48 ms, 1 % over its 53.97 ms. Both fit the 66.7 ms
period, with 12.2 ms to spare in S and 8.6 ms in F.

S aligned, per layer, mean over every copy and every frame but its last:

| Layer | Budget (ms) | Cycles | ms | Ratio | Stall cycles | Busy |
|---|---|---|---|---|---|---|
| conv1 | 3.94 | 354,741 | 3.942 | 1.00 | 40,443 (11.4 %) | 65.9 % |
| pair 1 | 5.10 | 463,153 | 5.146 | 1.01 | 76,659 (16.6 %) | 77.0 % |
| pair 2 | 4.83 | 394,898 | 4.388 | 0.91 | 91,684 (23.2 %) | 90.2 % |
| pair 3 | 5.30 | 482,506 | 5.361 | 1.01 | 45,809 (9.5 %) | 51.4 % |
| pair 4 | 2.63 | 233,001 | 2.589 | 0.98 | 45,138 (19.4 %) | 79.3 % |
| pair 5 | 3.98 | 365,765 | 4.064 | 1.02 | 23,876 (6.5 %) | 37.6 % |
| pair 6 | 2.32 | 208,745 | 2.319 | 1.00 | 27,117 (13.0 %) | 58.7 % |
| pair 7 | 3.94 | 366,124 | 4.068 | 1.03 | 39,770 (10.9 %) | 47.3 % |
| pair 8 | 3.94 | 366,162 | 4.068 | 1.03 | 39,303 (10.7 %) | 46.1 % |
| pair 9 | 3.94 | 365,961 | 4.066 | 1.03 | 40,776 (11.1 %) | 47.4 % |
| pair 10 | 3.94 | 366,146 | 4.068 | 1.03 | 40,704 (11.1 %) | 47.4 % |
| pair 11 | 3.94 | 365,873 | 4.065 | 1.03 | 40,174 (11.0 %) | 47.4 % |
| pair 12 | 2.23 | 202,581 | 2.251 | 1.01 | 24,848 (12.3 %) | 51.9 % |
| pair 13 | 3.94 | 367,360 | 4.082 | 1.04 | 64,050 (17.4 %) | 65.5 % |
| frame | 53.97 | 4,903,014 | 54.478 | 1.01 | | |

F aligned, per layer, mean over every copy and every frame but its last:

| Layer | Budget (ms) | Cycles | ms | Ratio | Stall cycles | Busy |
|---|---|---|---|---|---|---|
| conv1 | 4.49 | 406,453 | 4.516 | 1.01 | 14,033 (3.5 %) | 66.3 % |
| pair 1 | 5.31 | 452,354 | 5.026 | 0.95 | 15,216 (3.4 %) | 89.2 % |
| pair 2 | 5.42 | 449,212 | 4.991 | 0.92 | 23,568 (5.2 %) | 90.3 % |
| pair 3 | 4.64 | 423,548 | 4.706 | 1.01 | 11,974 (2.8 %) | 65.6 % |
| pair 4 | 2.84 | 252,741 | 2.808 | 0.99 | 13,473 (5.3 %) | 82.5 % |
| pair 5 | 4.33 | 397,444 | 4.416 | 1.02 | 9,091 (2.3 %) | 38.9 % |
| pair 6 | 2.57 | 230,507 | 2.561 | 1.00 | 13,690 (5.9 %) | 58.1 % |
| pair 7 | 4.32 | 396,728 | 4.408 | 1.02 | 31,772 (8.0 %) | 45.9 % |
| pair 8 | 4.32 | 396,229 | 4.403 | 1.02 | 30,302 (7.6 %) | 44.7 % |
| pair 9 | 4.32 | 396,727 | 4.408 | 1.02 | 31,876 (8.0 %) | 45.9 % |
| pair 10 | 4.32 | 396,735 | 4.408 | 1.02 | 31,537 (7.9 %) | 45.9 % |
| pair 11 | 4.32 | 396,538 | 4.406 | 1.02 | 32,238 (8.1 %) | 46.0 % |
| pair 12 | 2.53 | 228,269 | 2.536 | 1.00 | 17,079 (7.5 %) | 48.6 % |
| pair 13 | 4.32 | 398,331 | 4.426 | 1.02 | 59,350 (14.9 %) | 61.8 % |
| frame | 58.05 | 5,221,813 | 58.020 | 1.00 | | |

No layer exceeds its budget by more than 4 % in either variant. F's pairs 1 and 2,
which took 8 to 9 % over with the one-word paths, now take 5 to 8 % under.

HyperRAM load in the steady window (133.3 ms, two processed periods), the
same in every run of a variant and the same as in the first and second sets:

| Device | Read | Written | Total | Of 140 MB/s | CS# low | Specification |
|---|---|---|---|---|---|---|
| S, each of 0 to 3 | 47.8 MB/s | 29.4 MB/s | 77.2 MB/s | 55 % | 48.9 % | 78.2 MB/s |
| F, even (0 and 2) | 31.0 MB/s | 33.5 MB/s | 64.5 MB/s | 46 % | 40.4 % | 64.5 MB/s |
| F, odd (1 and 3) | 51.7 MB/s | 33.5 MB/s | 85.2 MB/s | 61 % | 53.3 % | 86.3 MB/s |

The figures of this set were read from the run logs by a script that was not
committed; the tables quote the logs' lines.

## Fourth set, commit fcf97a7

`make sim-top-full` ran again on commit fcf97a7, which adds the F copy's
timing fix (each receive lane decides its own pop, and the engine port keeps
a registered owed flag) to the sources of the third set. It ran in a worktree
of its own at 27 to 32 µs/s while place-and-route runs shared the machine.

| Run | Summary line | Simulated | Wall time | Largest latency |
|---|---|---|---|---|
| S spread | `summary: 15548 passed, 0 failed` | 318.307 ms | 12,169 s | 55.06 ms |
| S aligned | `summary: 15548 passed, 0 failed` | 295.269 ms | 10,369 s | 57.07 ms |
| F spread | `summary: 17578 passed, 0 failed` | 314.081 ms | 10,820 s | 59.48 ms |
| F aligned | `summary: 17578 passed, 0 failed` | 298.900 ms | 9,603 s | 60.98 ms |

Every camera again had `CAPTURED` 7 and `DROPPED`, `ABORTED` and `SKIPPED`
0, the check counts and the largest latencies equal the third set's, and
HyperRAM's steady load is again 77.2 MB/s per S device and 64.5 and
85.2 MB/s per F device. The scheduler's registered start and done decisions
(commits 2a14e9f and fa0b2ac) came after this set and are not in it; they are
proven cycle for cycle equal to the set's scheduler by `make formal`.

## Not checked

- The 30 ms wait of the specification's worst latency, which needs a camera to rejoin at a new phase, was not run at full size. The CI-size scenario `r7` covers it.
- Frame 6 of every camera ran without camera writes beside it, because the cameras stop after their seventh frame. Stopping after the eighth would give every processed frame camera traffic at the cost of 33 ms of simulated time.
- The HyperRAM models ran with fixed double latency and no variable refresh collisions (`varlat` is not supported by the controller).
- The report lines of the runs compare with the budget of the older arithmetic, which the tables above replace.
- The netlist smoke test and an Icarus run were not repeated at full size. The Icarus run of S `normal` at CI size passed its 713 checks with the new testbench (commit 2368d44).
