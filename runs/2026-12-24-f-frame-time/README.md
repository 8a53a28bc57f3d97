# Read-capture trainings in a copy frame

F's copy frame grew from 58.025 ms on commit 9b6fc47 to 58.097 ms in the
release of commit e58f079, 0.05 ms over the model's budget of 58.05 ms. The
72 µs are the two read-capture trainings in service that every frame meets.
They are the designed behaviour of the trained read capture, not a fault, so
the budget now carries them. `model/budget.py` charges each frame
⌊T / 33.3 ms⌋ + 1 trainings of 70 µs, where T is the layers' sum. That is
two in both variants, and the frame budget becomes 54.09 ms in S and
58.19 ms in F (specification, Budgets).

## Cause

The pacer starts a training of a device on each `frame_done` of its pacing
camera, and a copy's devices are paced by the copy's own camera (devices 0
and 1 by camera 0 and devices 2 and 3 by camera 2 in F, device k by camera k
in S). The same `frame_done` starts the copy's frame, so the training begins
within a microsecond of the copy's start and conv1 waits for nearly all of
it.
The next `frame_done` of that camera comes one camera period later, 33.3 ms
into the frame, which is 4.25 ms into F's pair 7 (of 4.44 ms) and 1.40 ms
into S's pair 8. There the copy keeps working on the rows and weights it
holds, so it loses about half the training. The last frame of a run, after
its camera has stopped, meets only the first training, and no 100 ms timer
ran out in any of these runs (`CAPTURE` shows 8 trainings a device, one at
start-up and one for each of the seven camera frames).

A training holds its device for 59.32 µs in these runs. That is the pattern
write (0.83 µs), 64 sweep reads and 4 verify reads of 0.84 µs, and the set to
code 62 at 20 ns a step (1.24 µs), 59.19 µs. The other 0.13 µs were not
broken down. The two devices of an F pair train within 0.8 µs of each other.

## Evidence

Two full-size F runs with aligned phases were made on this branch, the
sources of the release with the testbench's new training lines, each stopped
at 95 ms of simulated time after copy frame 0:

```
tb/run_top.sh -v F -c build/tb/cases/full_f -n normal -t 16200 -l aligned_training +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report +cam_start_us=0,0,0,0 +timeout_us=95000
tb/run_top.sh -v F -c build/tb/cases/full_f -n normal -t 16200 -l aligned_no_training +no_service_training +frames=4 +stop_frames=7 +drain_quiet_us=5000 +engine_report +cam_start_us=0,0,0,0 +timeout_us=95000
```

`+no_service_training` forces the pacer's requests low, so that only the
start-up trainings run. Both runs end with `summary: 4421 passed, 3 failed`.
The three failures are the 95 ms time limit and the two cameras with one of
four processed frames, which the stop at 95 ms causes. The case was written
by `model/gen_cases.py --case full_f` and is byte for byte the release's.

The run with trainings:

```
[ 33393.738 us] HyperRAM 0: training from 33334.418 us, 59.320 us long
[ 33393.738 us] HyperRAM 1: training from 33334.418 us, 59.320 us long
[ 66727.498 us] HyperRAM 0: training from 66668.178 us, 59.320 us long
[ 66727.868 us] HyperRAM 1: training from 66668.548 us, 59.320 us long
[ 91431.678 us] engine copy 0: frame done after 5228333 cycles (58.097 ms), 14 layers
engine copy 0 frame 0 layer 0: 411744 cycles, 20301 stall cycles, busier device busy 66.7 %, training 5336 cycles
engine copy 0 frame 0 layer 7: 399464 cycles, 37562 stall cycles, busier device busy 46.7 %, training 5371 cycles
```

The run without trainings in service:

```
[     0.000 us] trainings in service held off, the pacer's requests forced low
[ 91359.461 us] engine copy 0: frame done after 5221834 cycles (58.025 ms), 14 layers
engine copy 0 frame 0 layer 0: 406457 cycles, 14606 stall cycles, busier device busy 66.3 %, training 0 cycles
engine copy 0 frame 0 layer 7: 396738 cycles, 32878 stall cycles, busier device busy 45.9 %, training 0 cycles
```

The first run repeats the release's frame 0 to the cycle (5,228,333 and
5,228,328 cycles for copies 0 and 1). The second takes 58.025 ms, the
figure of commit 9b6fc47, and its layers add up to within 21 cycles of that
commit's means (each layer within 195). The registered abort, the dense mode and the capture and
window changes therefore add nothing to the frame.

| Copy 0, frame 0 (`clk_eng` cycles) | No training in service | Two trainings | Added |
|---|---|---|---|
| conv1 | 406,457 | 411,744 | 5,287 (of 5,336 training) |
| pair 7 | 396,738 | 399,464 | 2,726 (of 5,371 training) |
| the twelve other layers | 4,418,638 | 4,417,124 | −1,514 |
| frame | 5,221,834 (58.025 ms) | 5,228,333 (58.097 ms) | 6,499 (72 µs) |

The other layers move by −641 to +481 cycles each because the first training
shifts the copy by 59 µs against the camera's row writes. Copy 1 gives the
same figures within 20 cycles.

The release's logs (`runs/2026-12-24-release-e58f079`, read from its build
folder) show the same in every frame of both variants and both phase
settings. `layer_shift.py` in this folder compares each frame's layers with
the means of commit 9b6fc47 (full-size top-level runs, third set):

```
python3 runs/2026-12-24-f-frame-time/layer_shift.py F <release logs of F>
python3 runs/2026-12-24-f-frame-time/layer_shift.py S <release logs of S>
```

| Release run | Frames | conv1 | Layer one period in | Other layers | Frame, release | Frame, 9b6fc47 |
|---|---|---|---|---|---|---|
| F, both phases | 0 to 4 | +5,289 to +5,291 | pair 7, +2,681 to +2,757 | −1,561 to −1,461 | 58.097 to 58.098 ms | 58.024 to 58.025 ms |
| F, both phases | 6 (no second training) | +5,291 | – | – | 57.494 to 57.495 ms | 57.437 to 57.438 ms |
| S, both phases | 0 to 4 | +5,276 to +5,280 | pair 8, +2,846 to +2,868 | +5 to +335 | 54.573 to 54.577 ms | 54.481 to 54.483 ms |
| S, both phases | 6 (no second training) | +5,277 to +5,279 | – | – | 54.230 to 54.232 ms | 54.171 to 54.173 ms |

The last frame gains 57 µs in F and 59 µs in S, one training. The others
gain 72 to 74 µs in F and 90 to 96 µs in S, two trainings less what the
shifted layers give back in F, and more in S.

## Budget

Each training is charged its whole hold, because conv1 waits out almost all
of the first one. With the layers' 58.05 ms in F and 53.95 ms in S, a frame
meets ⌊58.05 / 33.33⌋ + 1 = 2 trainings, so

| | S | F |
|---|---|---|
| Layers | 53.95 ms | 58.05 ms |
| Trainings, 2 × 70 µs | 0.14 ms | 0.14 ms |
| Frame budget | 54.09 ms | 58.19 ms |
| Slowest release frame | 54.577 ms, 0.9 % over | 58.098 ms, 0.2 % under |

S was 1 % over its layers' sum on commit 9b6fc47 already (54.48 against
53.95 ms, mostly pairs 7 to 13 at 3 to 4 % each), so the trainings explain
S's 0.1 ms increase but not that excess. A third training, after a camera
rejoins just after one on the 100 ms timer, adds 70 µs more, which the 2 %
reserve of the dense budget covers.

With the trainings in the frame, 14 of S's 75 allowed dense sets no longer
fit (pair 3 with another large pair and pair 6 or 12, which fitted by 0.04
to 0.05 ms). S keeps 61 sets and F its 13, and the largest sets (S pairs 1,
2, 3, 4 and 6, F pairs 1, 2 and 4) are unchanged. `make test-model` passes
196 tests, and `tests/model/mutants.py` catches all 24 mutants, two of them
new (training left out, one training a frame).

## Other runs

With the testbench change, `tb/run_top.sh -v S -n normal` and
`tb/run_top.sh -v F -n normal` (CI size, Verilator) pass with 749 and 485
checks, as on the main branch's last runs. `make test-model` passes as
above. The Icarus build of S (`tb/run_top.sh -s icarus -b -v S`) fails with
the same eleven elaboration errors in `scenarios.svh` and
`scenarios_reset.svh` with and without the change, so the change adds none,
but no Icarus run was possible.

## Not run

S was not simulated again. Its figures come from the release's logs only.
The two F runs stopped after copy frame 0, so frames 2, 4 and 6 and the
spread phases were not run with the training lines. The testbench's budget
line (`budget.txt`) still gives the layers' sum, 58.050 and 53.946 ms,
without the trainings. The engine bench's memory does not train and was not
run, and neither was the netlist smoke test, which builds without the
engine monitor and its training lines. No RTL was changed, and the pacer's timing (a training at the same
`frame_done` that starts the copy) was kept as the interface timing document
gives it.
