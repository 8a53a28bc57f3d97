# CI time with one job pool

`.ci/run` had taken 25 to 26 minutes since the planted faults grew to 13
rows, against an aim of about 20 minutes. Each CI target was timed alone on
commit d658a7a, then changed, and `.ci/run` was timed from a clean clone with
an empty HOME at commit 459e714. The machine has 15 cores and 48 GB and was
shared with place-and-route runs and simulations throughout, so every figure
below carries the load average seen beside it.

## Cause

Two targets set the time, and both ran their work one item after another.
`make sim-top` ran its three benches and nine top-level scenarios in series,
1,526 s alone, of which S `linkdrop` took 260 s and the two Verilator builds
89 s each. `make mutants` ran its six baseline checks and then its thirteen
faults in series, 1,275 s alone. Five of the faults and two of the baseline
checks are top-level runs of F, and each of the six copies of the tree that
hold them made its own Verilator build of F. `make ci` ran the five quick checks in
series (28 s) and then the four long targets with a fixed `-j4`, whatever
`JOBS` said, so the longer of `sim-top` and `mutants` was the CI time.

    mutate: 'tb/run_top.sh -v F -n c3' passes on the unchanged tree in 194 s
    mutate: F08 rtl/cam/cam_scaler.sv:318 drop-negation: caught by 'tb/run_top.sh -v F -n c3' in 174 s (run_top: FAILED, summary: 19 passed, 1 failed)
    mutate: F09 rtl/cam/cam_writer.sv:158 and-to-or: caught by 'tb/run_top.sh -v F -n reset_cap' in 179 s (run_top: FAILED, summary: 18 passed, 1 failed)

## Fix

`flow/mutate.py --run` runs the baseline checks and the faults side by side,
the top-level benches first, and takes its slots from make's jobserver when
make runs it with `-j`, or runs `--jobs` at a time otherwise (the Makefile
passes `JOBS`). A baseline check that fails stops the faults not yet started
and fails the run, and a check at its time limit is killed with its
simulator. The table and the pools are unchanged, so new rows are drawn and
run as before.

`make sim-top` is a list of make targets, one per run (`top-S-linkdrop`,
`top-F-irq` and so on, longest first), and `tb/run_top.sh -b` builds each
variant's simulator once ahead of its runs, so that no run holds a slot while
it waits on the build lock.

`make ci` starts every CI target in one pool of `JOBS` slots, `variants`
first and the quick checks last, with each job's output printed whole when it
ends. `.ci/run` passes `JOBS=12`. Each Verilator build runs a second compiler
and `variants` a second synthesis run that make does not count, so twelve
slots fill the 15 cores without running more than a few threads over. Fifteen
was not tried, because only the final run could use more than four cores.

No check was dropped or shortened. Every scenario runs with its plusargs,
every fault keeps the check of its row, and the baseline still runs every
named check on an unchanged copy.

## Results

| Target | Before, alone | After |
|---|---|---|
| quick checks (`pinplan-check`, `test-model`, `test-flow`, `synth-clocks`, `lint`) | 28 s in series (load 7.5) | unchanged, in the pool |
| `make variants` | 345 s (load 7 to 8), synthesis of S 260 s | unchanged |
| `make sim-engine` | 77 s (load 7 to 8) | unchanged |
| `make sim-top` | 1,526 s (load 7 to 9) | 454 s with `make -j4` on four cores (load 7 to 17) |
| `make mutants` | 1,275 s (load 7 to 11) | 435 s with `JOBS=4` on four cores (load 10 to 15) |
| `make ci` | | 1,163 s with `JOBS=4` on four cores (load 8 to 13) |
| `.ci/run` | 25 min 50 s at commit 58fdd62, README | 8 min 22 s (502 s), `JOBS=12` |

The four-core runs were held to cores 0 to 3 with `taskset`. In the last
`.ci/run` every check passed: nine top-level runs, the three benches, both
variants' synthesis, packing and region check, the engine bench, and the
planted faults.

    mutate: 6 checks on the unchanged tree and 13 faults, in make's job slots
    mutate: all 11 faults caught, 2 proved equivalent
    run_top: exit status 0 after 315 s wall, 7783.866 us simulated
    real	8m22.295s
    user	67m5.654s
    sys	1m49.710s

The load average was 6.5 when `.ci/run` started and 12.0 when it ended, 16.5
on average and 19.3 at most over 15 s samples. From `/proc/stat`, the
machine was busy for 7,159 core-seconds in the 511 s window, of which CI's
own user and system time was 4,135, so the other runs kept about 5.9 cores
busy and CI about 8.1. The critical path was the S build, 150 s against 89 s
in the serial run, followed by S `linkdrop`, 315 s against 260 s. Synthesis
of S ended at 366 s against 260 s alone. With the machine to itself, CI
should take about 6 to 7 minutes, set by `variants` (345 s) and by the S
build and `linkdrop` (about 350 s). That figure is an estimate and was not
measured, because the machine was never free.

## Not done

Each top-level fault still makes its own Verilator build of F. Verilator
rewrites every generated file, so an object folder copied from the baseline
is compiled again in full, and no compiler cache is installed. It was not
needed for the aim. No fault was moved to a shorter scenario. A quick check
that fails now fails CI only after the jobs already running have ended, up
to about six minutes later. The two nextpnr runs of the region check still
run in series inside `variants`, about 30 s each.

## Commit 920af51

`.ci/run` from a clean clone of commit 920af51, with an empty HOME, passed in
12 min 50 s (real). The planted-fault table has 20 rows since the fixes of
reset misses C to G (`mutate: 17 faults caught, 2 proved equivalent, 1 listed
misses (F17)`), and F19 and F20 each run a camera release scenario of about
225 s. Four full-size simulations, a place-and-route run and two scenario
runs shared the machine, so the figure is not the time of an idle machine.

## Commits 321cdfe and 63487b7

`.ci/run` from a clean clone with an empty HOME passed in 11 min 50 s at
commit 321cdfe and in 9 min 59 s at commit 63487b7, each with
`mutate: 17 faults caught, 2 proved equivalent, 1 listed misses (F17)`. Both
include `make formal` (the scheduler proof and its planted faults, about a
minute) and the tool check for `sby` and `yices-smt2`. Place-and-route runs
and, for the first, the full-size simulations shared the machine.

## Commits 3c7d5b1 and 52ca2b2

`.ci/run` from a clean clone with an empty HOME passed in 9 min 40 s at
commit 3c7d5b1, and in 9 min 44 s at commit 52ca2b2, with the two netlist
passes inside synthesis and the new job
`test-equiv` (six equivalence tests on the small case, 102 s), and with
`mutate: 17 faults caught, 2 proved equivalent, 1 listed misses (F17)` each
time. Three full-size simulations of the release run shared the machine
during the first. Earlier, at
commit e337b04, the same script with four jobs instead of twelve passed in
32 min 12 s while the release's eight place-and-route runs were running.

## Further clean-clone runs

`.ci/run` from a clean clone with an empty HOME, with `JOBS=12` throughout.
Every run below passed. A blank cell was not noted at the time.

| Commit | Time | Planted faults | Beside it on the machine |
|---|---|---|---|
| 6585512 | 6 min 42 s | | |
| eb402cc | 8 min 7 s | 17 planted faults | four full-device runs, two syntheses, two netlist builds |
| eeb103b | 14 min 29 s | | |
| 94c0a18 | 16 min 8 s | 24 caught, 2 equivalent, F17, F21 and F27 listed misses | three place-and-route runs |
| 5ae1e78 | 14 min 25 s | 24 caught, 2 equivalent, F17, F21 and F27 listed misses | |
| 8103d1e | 14 min 3 s | 25 caught, 2 equivalent, F17, F21 and F27 listed misses | three place-and-route runs |
| dd67bf0 | 15 min 36 s | 25 caught, 2 equivalent, F17, F21 and F27 listed misses | one full-size simulation |
| e940f91 | 15 min 43 s | 25 caught, 2 equivalent, F17, F21 and F27 listed misses | nothing |

Commit 94c0a18 brought the trained read capture, the registered abort and the
wide dense cases, and commit dd67bf0 holds the sources of the release of
commit e58f079 with the window proof in `make formal`. The last lines of the
run at commit e940f91:

    mutate: 25 faults caught, 2 proved equivalent, 3 listed misses (F17, F21, F27)
    real	15m42.792s

The pin plan check of the same run:

    pinplan: 148 pins, per bank 0: 7, 1: 16, 2: 31, 3: 31, 6: 31, 7: 32
    pinplan: committed files match

Its region site check, S and then F, gives the fill of these sources. S's
engines stay over the 75 % target, and the fullest box is camera 3 at 79.7 %
of its LUTs:

    regions: camera3  cells   8671  DSP   5/  5  EBR   5/  5  LUT   5120/  6424  FF   3474/  6424
    regions: engines fill 77.4% of the 46648 LUT sites outside the boxes, over the 75% target
    regions: engines fill 67.8% of the 46648 LUT sites outside the boxes, within the 75% target
