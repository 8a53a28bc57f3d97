# Netlist smoke test

`tb/netlist/run_netlist.sh` ran the top-level testbench, scenario `normal`,
on the `synth_ecp5` netlists of commit 733c64f (`build/r5`), written out as
Verilog and simulated in Verilator with Yosys's ECP5 cell models, the
project's primitive models and the models of `DP16KD` and `MULT18X18D` in
`tb/netlist/ecp5_netlist_models.sv`. Both netlists were synthesized with the
default power-up wait of 15,000 cycles, as the RTL runs use.

| Variant | Build | Run | Simulated | Summary | RTL run |
|---|---|---|---|---|---|
| S | 2,061 s | 505 s | 3,284.594 µs | 713 passed, 0 failed | 87 s, 713 passed |
| F | 1,614 s | 338 s | 2,734.594 µs | 307 passed, 0 failed | 61 s, 307 passed |

Every timestamped line of each netlist run matched the RTL run of the same
commit. The script was seen to fail on a missing netlist, a missing tool, a
variant that does not match the netlist, a time-out, a crash and a shortened
run, and a copy of the F netlist with the lowest bit of both inputs of one
copy-0 multiplier tied low failed 10 checks, all result bytes of camera 0.

Yosys ships no simulation model of `DP16KD` (an empty blackbox) or of
`MULT18X18D`, so the project's models cover only what `synth_ecp5` emits
here: equal port widths of 9, 18 or 36 bits, unregistered outputs, zero
initial contents and a multiplier without registers; anything else stops the
run. The bidirectional `TRELLIS_IO` cells are changed back to `BB` before the
netlist is written, because Verilator cannot build Yosys's `TRELLIS_IO`
model.

Not run: any scenario other than `normal`, Icarus, and the netlists of later
commits.
