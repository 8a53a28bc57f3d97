# Release flow with every quoted check

`make release` ran synthesis, the shell placement, the eight place-and-route
runs and the four sparse full-size simulations, and its summary judged only
the routed runs and the simulations' summary lines. The README's status also
quotes the dense full-size runs, the netlist smoke tests, the Icarus
four-state runs, line coverage and the proofs of the netlist passes, which
were run by hand. The release now runs all of them, each as a job of
`flow/release_job.sh` under a time limit, and `flow/release_summary.py`
judges every job from its log and end record.

| Check | Before | Now |
|---|---|---|
| Synthesis, shell placement | run, not judged | judged (end record, netlists, every box in `pack.txt`) |
| Place and route, S and F on seeds 1 to 4 | clocks, hold, crossing verdict, boxes, bitstream | also every clock against its required frequency, router time, legalisation growth, worst slack per crossing kind, interface delays, utilisation, `pnr.sh` exit status |
| Full-size runs, four sparse | summary line | also case, copy frame range, latency, processed and dropped frames per camera, HyperRAM load |
| Full-size dense runs | not run | run, judged as the sparse runs and against the case's frame limit |
| Netlist smoke test, S and F | not run | run, summary line and runner's pass line |
| Icarus four-state run, S and F | not run | run, summary line and the unknown-value line |
| Line coverage | not run | run, against 90 % |
| Netlist pass proofs | not run | `make equiv-release`, every line of its summary proved |
| Time-outs | nextpnr only | every job, and the simulators' own limits read from the logs |

## Icarus

The Icarus build of the top-level testbench had stopped since the dense mode
and the `LOST` check were added:

    tb/top/scenarios.svh:179: error: Array running_before needs an array index here.
    rtl/engine/engine_pointwise.sv:380: error: the type of the variable 'piece_q' doesn't match the context type.

Icarus 13 takes no unpacked array as a task argument or whole in a
nonblocking assignment. The check now passes the copies' states as packed
arrays and the engine copies its bank word word by word (commit bbe95b4).
Verilator lint and S `reset_mem` (973 checks, as before) pass on the change.
The engine change was not synthesized here. Yosys `equiv_simple` on
`engine_pointwise` before and after the change (S width, memories mapped,
`engine_fifo` a blackbox) showed 114,167 of its 472,974 equivalence cells
equal and none different before it was stopped after 15 minutes, so the
change is not proved equal.

| Run | Checks | Output changes checked | Unknown | Simulated | Wall |
|---|---|---|---|---|---|
| S `normal` | 730 passed, 0 failed | 2,044,395 | 0 | 3,706.894 µs | 1,565 s, 81 MB |
| F `normal` | 466 passed, 0 failed | 1,632,627 | 0 | 3,235.894 µs | 1,466 s, 78 MB |

## Tests

`tests/flow/test_release_summary.py` builds a passing release in miniature
from the made-up logs in `tests/cases/release_summary` and breaks one thing
at a time. Every job is seen to fail without its log, without its end
record, at its time limit and with a failed exit status. Failed lines
(checks, dropped frames, frame limit, unknown outputs, coverage, proofs,
clocks, hold, crossings, boxes), lines not understood and eighteen missing
report sections each fail once, as do a simulator's own time limit, a route
stopped at its limit and a hung job under `flow/release_job.sh`. The summary
run on the build folder of the release of commit e58f079, with end records
written by hand, reproduces that release's figures (`clk_mem` 105.03 to
108.67 MHz, worst crossing slacks 4.365, 8.08, 13.05, 3.24, 33.09, 0.84 and
0.10 ns, legalisation 9.3 to 9.9 % and 4.4 to 4.6 %, camera pads 0.506 to
2.504 ns). The dense and netlist logs came from the main build folder, and
`tb/coverage.py` was run again on the coverage files left there (95.3 %,
4,314 of 4,527 lines).

## Not run

`make release` itself was not run, so the schedule's wall time of about
4.5 h is an estimate from the run records. `make equiv-release` is not
defined in this checkout, so the proof job fails until it is. The
netlist smoke tests and coverage were not run on the current sources, and
their memory comes from earlier build logs.
