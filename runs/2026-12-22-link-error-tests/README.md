# Link, error and interrupt tests

The top-level testbench gained six scenarios (`linkdrop` rewritten, `nosync`,
`shortframe`, `errors`, `irq` and `desc_limits`), an MDIO side on the PHY
model, a check of every output for unknown values in four-state runs, and a
netlist script that reads the hierarchical netlists that synthesis now writes.
Every run below used seed 1 and the CI cases (`tests/cases/ci_s`, `ci_f`) with
the camera frame period T stretched to 250.8 µs. Verilator 5.046 ran the
scenarios and the netlists, Icarus Verilog 13.0 the four-state runs, and
Yosys 0.69 the synthesis. The RTL is that of commit bed3c1b, which this work
does not change. The scenario and Icarus runs used the testbench as it is at
commit 9384455 (the testbench files do not change after commit f5c0d6f).

## Link monitor

The figures scale from full size by T / 33.3 ms, as the verification document
gives under Link monitor cases: `LINK_LIMIT` 376 µs (1.5 T), the flag limit
501.7 µs (2 T), an outage of 1003 µs (4 T) and a longest gap of 627 µs (2.5 T)
between two results of another camera. The flag time is the fall of
`host_irq_n` with `IRQ_EN` holding the camera's link-lost bit alone.

| Case | Variant | Camera | Flag after the drop | Flag after the last frame start | Rejoin frame start after the clock returns | Other cameras during the outage |
|---|---|---|---|---|---|---|
| clock stops in mid-frame | S | 2 | 345.077 µs (1.38 T) | 376.969 µs | 188.8 µs | 3, 3 and 2 results, longest gap 525.7 µs |
| clock stops between frames | S | 2 | 220.238 µs (0.88 T) | 376.683 µs | 94.4 µs | 2 results each, longest gap 501.7 µs |
| clock runs without syncs | S | 1 | 345.080 µs (1.38 T) | 376.972 µs | 188.8 µs | 3, 3 and 2 results, longest gap 591.1 µs |
| clock stops in mid-frame | F | 2 | 345.087 µs (1.38 T) | 376.979 µs | 188.8 µs | 2 results, longest gap 501.6 µs |
| clock stops between frames | F | 2 | 220.077 µs (0.88 T) | 376.521 µs | 94.4 µs | 2 results, longest gap 501.8 µs |
| clock runs without syncs | F | 0 | 345.093 µs (1.38 T) | 376.985 µs | 188.8 µs | 2 results, longest gap 501.5 µs |

Every flag came between `LINK_LIMIT` and `LINK_LIMIT` + 1 µs after the last
frame start, and within two frame times of the drop. In every case `FLAGS`
showed that camera's bit alone, `STATUS` its link down and every other link
up, the link stayed down after the clock returned until the next frame start,
a `STATUS` read sampled 4.2 µs after that frame start showed it up, and the
first frame sent after the rejoin was the rejoining frame. No `RESET` bit was
written. The longest gap of 591.1 µs in S `nosync` is camera 0's frame 2,
which went out behind cameras 1, 2 and 3 because engine 1 finished early once
device 1 lost its camera writes.

A frame with too few lines is not a link loss, because the monitor counts
frame starts only. In `shortframe` camera 3 (S) and camera 2 (F) ended one
frame after 24 of its 48 lines. The link stayed up in `STATUS`, `FLAGS` and
`host_irq_n` for two frame times, the frame was neither sent nor counted in
`CAPTURED`, the camera's next frames went out, and the other cameras kept a
longest gap of 501.3 µs (S) and 501.5 µs (F).

## Scenario results

| Scenario | S | S simulated | F | F simulated |
|---|---|---|---|---|
| linkdrop | 2757 passed, 0 failed | 7761 µs | 1298 passed, 0 failed | 6952 µs |
| nosync | 1577 passed, 0 failed | 5424 µs | 828 passed, 0 failed | 4946 µs |
| shortframe | 901 passed, 0 failed | 3750 µs | 528 passed, 0 failed | 3442 µs |
| errors | 1480 passed, 0 failed | 5040 µs | 790 passed, 0 failed | 4491 µs |
| irq | 1969 passed, 0 failed | 7887 µs | 920 passed, 0 failed | 7135 µs |
| desc_limits | 713 passed, 0 failed | 3405 µs | 307 passed, 0 failed | 2770 µs |

In `errors` both variants ignored six unknown commands with MISO low, flagged
the refused descriptor and window writes apart with their own interrupts,
kept `STATUS.running` set and refused a descriptor write for 206.7 µs (S) and
173.7 µs (F) after run was cleared in mid-frame, accepted both kinds of write
once every engine was idle, and passed the MDIO write, the reads of two
registers and of an absent PHY, the ignored start while busy, the PHY reset
pin and the exact receive counts with RX_ER and without a start delimiter.
The window busy bit of `STATUS` was not seen in the read right after a
window start, as the verification document expects. In `irq` the flags [6] to
[9] and the link-lost bit of every running camera each raised `host_irq_n`
only once its `IRQ_EN` bit was set and let it go after its own W1C, the
link-lost bits of the cameras F does not run stayed clear, and `SKIPPED`
stayed 0 in every camera. `desc_limits`
ran every descriptor with a band height of 255 and gave bit-exact results.

## Four-state runs

`tb/run_top.sh -s icarus -n normal` now checks every output of `hcnn_top`
from the end of the pin reset (tb/top/unknown_outputs.svh).

| Variant | Checks | Output changes checked | Unknown | Simulated | Wall |
|---|---|---|---|---|---|
| S | 714 passed, 0 failed | 1,491,618 | 0 | 3284.594 µs | 777 s |
| F | 308 passed, 0 failed | 1,087,784 | 0 | 2734.594 µs | 540 s |

The one check above the Verilator count is the unknown-value check itself.
Icarus starts every signal unknown, so the runs also show that no output is
left unknown by a register without reset once the pin reset has ended.

The same two runs were made again at commit 10a858d, after the HyperRAM model
had been changed so that Icarus builds it (it had selected bits of a
function's result, which Icarus 13 refuses). S passed 720 checks and F 314,
with no unknown output. The port rules of the testbench run in Verilator only,
so they were not part of these runs. The next four-state runs, after the
Icarus build had stopped again, are in the run record "Release flow with
every quoted check" of 2026-12-24.

## Netlist smoke test

`make sim-netlist` first failed on the current netlists:

    run_netlist: FAILED, netlist has 0 engine copies, neither variant

Since commit 7b34d3e synthesis keeps each unit as a module of its own, so
the engine copies are modules and no longer nets of `hcnn_top`, and the
script wrote `hcnn_top` alone. The script now counts the cells of every
module that is not a blackbox and writes them all (commit 8891fcf).

| Variant | Netlist | Build | Run | Simulated | Summary |
|---|---|---|---|---|---|
| S | 36 modules, 40,006 LUT4, 51,234 FF, 189 DP16KD, 117 MULT18X18D | 2,033 s | 393 s | 3284.594 µs | 713 passed, 0 failed |
| F | 34 modules, 35,998 LUT4, 48,797 FF, 163 DP16KD, 133 MULT18X18D | 2,123 s | 302 s | 2734.594 µs | 307 passed, 0 failed |

Both netlists are `make synth` of commit bed3c1b. The S run was built with the
testbench of commit bed3c1b and the fixed script, the F run with the
testbench of commit 9a8a557, whose new checks do not act in Verilator's
`normal` run. The builds used two compile jobs each. Every timestamped line of
each netlist run matched the RTL run of `normal` in `make sim-top` (76 lines
in S, 44 in F), leaving out the note that Verilator skips the unknown-value
check.

## CI time

`make sim-top` now runs S `linkdrop`, S `errors` and F `irq` besides the five
scenarios it ran before. On one core of the shared machine, with the
Verilator builds already made, it took 844 s and passed every part:

| Part | Wall |
|---|---|
| checker self-test, port slice, read-capture sweep and the five earlier scenarios, by difference | 432 s |
| S `linkdrop` | 168 s |
| S `errors` | 102 s |
| F `irq` | 142 s |

The three scenarios add about 7 minutes to the `sim-top` job, and the two
Verilator builds take about 1.5 minutes each on top, so the job takes about
17 minutes here. CI was not run, so its own time is an estimate from these
figures, within the 20 minutes it aims at. The other new runs
(`nosync`, `shortframe`, `desc_limits` and the remaining variants) are in
`make sim-top-all` only.

## Planted failures

Each new check was seen to fail once. The testbench faults are turned on with
`+plant=`, the RTL faults were local edits that were reverted and not
committed.

| Fault | Run | Failed checks (first lines) |
|---|---|---|
| `link_limit_long,hold_other` | S linkdrop | `link loss flagged 596.077 us after the drop, limit 501.657 us`, `flagged 627.969 us after the last frame start`, `camera 0: 1 results while camera 2 was out ... expected at least 2`, `1070.994 us without a result` (17 failed) |
| `link_limit_short` | S shortframe | `STATUS showed the link down after a short frame`, `FLAGS 0x03c after a short frame`, `interrupt raised after a short frame` (16 failed) |
| `known_command,no_rx_er,mdio_late,write_when_idle` | S errors | `CONTROL reads 0x00000000 after unknown command 0x00`, `REFUSED 2: descriptor write accepted while an engine runs with run clear`, `MDIO read of register 9 gives 0x7ea3, PHY holds 0xC3A5`, `RX_ERRORS 2 after a frame with RX_ER` (7 failed) |
| `irq_mask,window_no_reset` | S irq | `host_irq_n 1 with IRQ_EN [6] set and the frame dropped flag set` and likewise for [7], [8] and [5], `window read with clk_cap in reset: WIN_STATUS 0x0` (10 failed) |
| link monitor rejoins at the second frame start (`cam_link_monitor`) | S linkdrop | `STATUS 0x00bf2bf1, link not up 4.200 us after its frame start`, `first frame sent after the rejoin is frame 5, the rejoining frame is 4` (4 failed) |
| `host_irq_n` released as X, MISO driven low with CS# high (`hcnn_top`) | S normal, Icarus, 40 µs | `host_irq_n is x after the pin reset` from 5.010 µs, `spi_miso 200 ns after CS# rose is 0, not released` (39 failed) |

The last run's messages are from before the report was reworded to
`output host_irq_n is x`.

Two faults of the new testbench were found and fixed before the results
above. The MDIO checks reported MDC high before the pin reset, where
Verilator's random start values put it, and now wait until the testbench
checks. The first S `errors` run cleared run when engine 0 had already
finished, so a descriptor write meant to be refused was accepted, and the
restore then wrote that value back; the scenario now waits for a fresh result
before it clears run and restores the descriptor from the host set-up.

## Misses

No check failed on the unchanged RTL.

## Not run or not reached

- `STATUS` [12] (window busy), a skipped frame (`SKIPPED` above 0), counter
  saturation, and a descriptor beyond the row limit or the first
  convolution's width limit; the verification document gives the reasons.
- The link cases at full-size timing; only the scaled CI timing ran.
- Icarus runs of any scenario other than `normal`, netlist runs of any
  scenario other than `normal`, and seeds other than 1.
- The existing scenarios outside `make sim-top` (`stalls`, `drift`, the other
  `reset_` scenarios, `reset_cam`, `reset_ctl`, `c1`, `c6`, `r7`) were not run
  again.
