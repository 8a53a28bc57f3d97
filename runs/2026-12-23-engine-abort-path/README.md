# Engine abort path

A placement-only run of F seed 5 at commit e5a5833, with the shell locked in
its boxes, gave a placer estimate of 64.08 MHz for `clk_eng` against 90 MHz.
Most of its long `clk_eng` paths started at `eng_port_open` of an engine
crossing, a register in the shell's box at the edge of the die, and ran into
the engine copy's sequencer. This run moved the copy's abort decision behind
a register. "Before" is that run of commit e5a5833 and "after" is commit
3f16bdd. Between e5a5833 and the branch point only `flow/shell_compare.py`
and its Makefile target were added, so the rest of the design is the same.

## Cause and fix

Each engine port made its `aborted` level from `port_open`, `resp_valid` and
`resp_abort`, all registers of the crossing, and the copy's `frame_abort`
used it at once. `frame_abort` takes priority over every state of the
sequencer and feeds `start_next` and `flush_next`, so the crossing's outputs
reached the sequencer, every unit's flush and start registers, the descriptor
words and the reader's and writer's layer set-up. The copy's logic is spread
over its half of the die, and each long wire on the way added 2 to 4 ns. The
worst path ran from `eng_port_open` at X113/Y40 through LUTs at X106/Y68,
X106/Y47 and X68/Y37, the `start_next` carry and `settled` into the enable of
`reader.load_dest` (16.60 ns).

`engine_port` now registers `aborted`, so the sequencer sees an abort one
cycle later. The port still refuses commands and write words, and clears its
counts, in the cycle in which `port_open` falls. In a frame's first cycle the
registered abort still shows the cycle of the start, so the sequencer ignores
it there (`frame_starting`). Without that, a start in the last cycle before a
port opens ended with an aborted done, and `make sim-engine` failed its
restart in the first cycle after a reset (small S, where the target stopped),
because the bench's port model opens in the cycle after the reset:

    FAIL: interface 0: done_abort 1, expected 0
    FAIL: interface 0: conv1_done before done
    FAIL: interface 0: done after 0 of 5 layers
    169 passed, 12 failed

The specification's Abort section lists what the extra cycle changes. The
only change of outcome is a port that closes in the cycle in which the copy
finds its last layer complete. The frame then ends with done without abort,
because all its writes were acknowledged. A port closes only for a `clk_eng`
or `clk_mem` reset, and after a `clk_mem` reset the restarted scheduler counts
that done as stale, as it did the aborted one. No testbench places a close in
that cycle, so this case is argued and not simulated.

The other long classes (`flush_writer` into the writer's block registers, and
the reader's `burst_weight` and `first_block_size` into its slot and take
logic) lie inside one unit and were left alone.

## Method

`flow/pnr.sh` ran with `PNR_PLACE_ONLY=1 PNR_THREADS=2` on the netlist of
`make synth VARIANT=F` and the shell placement of `make shell-place`, both
built on this branch. The shell placement ran with one thread
(`NEXTPNR="nextpnr-ecp5 --threads 1"`), which does not change the static
placer's result. nextpnr-ecp5 0.11.1 then loaded the placed netlist with
`--no-pack --no-place --no-route` and ran a short Python script that wrote
every net's driver, users and nextpnr's estimated delay of each arc. A second
script took the longest `clk_eng` path to every flip-flop and block RAM input
over those arcs, with assumed cell delays (0.45 ns clock to output for a
flip-flop, 3.2 ns for a block RAM, 0.3 ns per LUT, 0.06 ns per carry step and
0.1 ns at the endpoint). This is a simple longest-path pass over the placer's estimates, not a signoff
timing. It sees no routing, no clock skew and no setup time, and its figures
are only good for comparing two placements. The two scripts are now
`flow/arc_dump.py` and `flow/estimate_paths.py`, which give the same worst
path and the same 1,535 endpoints over 11.1 ns on the "before" arcs.
The "before" arcs were written by the same scripts from the e5a5833
placement.

## Results

| Figure, F seed 5 | Before | After |
|---|---|---|
| Placer estimate, `clk_eng` | 64.08 MHz | 74.06 MHz |
| Placer estimate, `clk_mem` | 72.86 MHz | 72.86 MHz |
| Wire length after refinement | 699,004 | 703,771 |
| Worst `clk_eng` path | 16.60 ns | 14.38 ns |
| `clk_eng` endpoints | 64,313 | 64,325 |
| Endpoints over 11.1 ns | 1,535 | 561 |
| Endpoints over 12 ns | 1,017 | 214 |
| Endpoints over 14 ns | 209 | 1 |
| Endpoints over 11.1 ns from `eng_port_open` | 1,158 | 2 |

The shell's clock estimates are the same to the digit, because the shell is
locked to the same sites. The pass counts the endpoints in each whole
nanosecond:

| ns | 9 | 10 | 11 | 12 | 13 | 14 | 15 | 16 |
|---|---|---|---|---|---|---|---|---|
| Before | 1,359 | 971 | 598 | 455 | 353 | 168 | 18 | 23 |
| After | 1,585 | 611 | 382 | 182 | 31 | 1 | 0 | 0 |

The worst path now runs inside copy 0's reader, from `burst_weight` through
the receive lane's load and `row_double` into an enable of `place_byte`. The
largest groups over 11.1 ns after the change are:

| Endpoints | Worst (ns) | From | To |
|---|---|---|---|
| 55 | 11.56 | c0 `start_next` | c0 `reader.shift_next` |
| 34 | 12.76 | c1 `reader.burst_weight` | c1 `reader.row_single` |
| 23 | 12.46 | c0 `reader.row_position` | c0 `reader.load_first` |
| 23 | 12.41 | c0 port abort register | c0 `words[4]` |
| 15 | 13.76 | c1 `reader.burst_weight` | c1 `reader.slot` |
| 8 | 13.18 | `engine_cross[0].port.held_addr` | its read FIFO's pointers |

A copy of the new abort register of copy 0 (the netlist passes split its
fanout) was placed at X37/Y84, 3.9 ns of wire from the sequencer's LUTs, so
its paths into the enables of `words[4]` to `words[6]` still take up to
12.41 ns. The two paths left from `eng_port_open` go through the port's own
command take into the reader's tag FIFO (11.39 and 11.30 ns).

S seed 5 was placed in the same way after the change, with one thread. It
has no run of commit e5a5833 to compare with. Its placer estimate for
`clk_eng` is 72.73 MHz, and the pass finds the worst path at 14.84 ns (copy
0's depthwise `bias[0]` through the accumulator carry into `hold[0]`), 405
endpoints over 11.1 ns, 4 over 14 ns and none from `eng_port_open` over
11.1 ns.

## Tests

Every test below ran on this branch after the change. A top-level run's
figure is its count of passed and failed checks.

| Run | Result |
|---|---|
| `make lint` | both variants clean |
| `make sim-engine` | small S 201/0, small F 94/0, dense S 182/0, dense F 88/0, corrupt S 187/14 with the flipped byte caught |
| `make sim-top`, S | errors 1754/0, linkdrop 2783/0, reset_mem 968/0, writes 988/0, reset_cap in a write burst 973/0, normal 739/0, switch 1214/0, overrun 1210/0 |
| `make sim-top`, F | c3 476/0, irq 957/0, normal 333/0, switch 476/0, overrun 760/0 |
| `make sim-top`, other benches | run_mem 189/0, run_slice 10090/0 and 14049/0 with every bad pull reported, checker self-test 681/0 with all 14 planted stream faults caught |
| Top level S, outside CI | reset_mem 968/0, reset_eng 970/0, reset_cap 972/0, edge_mem 1462/0, edge_eng 968/0, lost 1216/0, c1 1272/0, c6 973/0, irq 2006/0 |
| Top level F, outside CI | reset_mem 474/0, reset_eng 472/0, reset_cap 476/0, edge_mem 624/0, edge_eng 470/0, lost 630/0, c1 619/0, c6 473/0 |
| `make formal` | proof by k-induction passed, both planted copies failed as they must |
| `make mutants JOBS=2` | all 9 checks pass on the unchanged tree, 20 faults caught, F07 and F12 proved equivalent, F17 and F27 survive as listed misses |

The other scenarios of `make sim-top-all` (among them edge_cap, the other
edge and reset scenarios and the resets placed by `+reset_land`, apart from
S reset_cap in a write burst) were not run, nor were `make variants`,
`make test-model`, `make test-equiv`, `make pinplan-check`, the netlist
simulation or the full-size runs. `make test-flow` and `make synth-clocks`
ran only as baseline checks of the planted faults. Neither placement was
routed, so no routed timing exists for the change.

## Picture

`placement_F_seed5.png` is the F seed 5 placement after the change, drawn by
`flow/placement_png.py` from the placement-only run. The control unit is
grey, the hub pink, the network cyan, cameras 0 to 3 orange, olive, light
orange and light olive, engine copy 0 red and copy 1 blue, and the boxes
are outlined in black.
