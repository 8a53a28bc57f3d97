# Coverage and netlist smoke test on the dense-mode sources

Two release checks were run again on the sources of commit 183bbc7, which
hold the dense mode, the registered engine abort and the trained read
capture.

## Line coverage

`make coverage` (nine scenario runs, S `normal`, `reset_mem`, `linkdrop`,
`writes` and F the same with `c3`) with the testbench of merge de69c8a:

    coverage: RTL 4289 of 4502 lines, 95.3 % against 90 %

Before, 95.8 % on the RTL of commit 9b6fc47 (run record "Coverage" of
2026-12-22).

## Netlist smoke test

`tb/netlist/run_netlist.sh -v S -j build/synth/S/hcnn.json` and the same for
F, the commands of `make sim-netlist`, on the `synth_ecp5` netlists with the
two netlist passes:

    run_netlist: passed, summary: 729 passed, 0 failed
    run_netlist: passed, summary: 465 passed, 0 failed

The RTL run's lines were not compared with the netlist run's this time.

## Not run

Neither check ran on the sources after commit 183bbc7 (the capture's byte
count and the registered training result).
