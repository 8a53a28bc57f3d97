# Scheduler start path from registers

The shell alone, routed in its boxes, met `clk_mem` at 100.8 MHz with its
worst path (9.92 ns, 10 LUT levels) running from the `eng_up_stage`
synchronizer of engine crossing 0 through `mem_open`, `mem_present`, the
scheduler's `can_start` and its priority chain, `wait_free` and
`select_now`, into a carry chain and the `dropped` and wait registers. In
the full device the wires of this path get longer, so it needs fewer levels.
"Before" is commit 4f57453 (`main`), "after" is commit bb31eaf, whose logic commit 2a14e9f keeps with new comments.

## Cause and fix

Each engine crossing gave the scheduler four levels (`mem_open`,
`mem_present`, `mem_idle`, `mem_start_ready`), each an AND of a synchronizer
output with other registers, and the scheduler ANDed them with nine terms of
its own before the priority. The crossing now gives one `mem_startable`
level, the AND of its present and idle synchronizers, the start register and
`settled`, a register loaded with the next zero of the settle count. The
crossing's `mem_open` is the `eng_up` synchronizer alone, because `mem_up`
is always set once the synchronizer's output is. The idle level is only set
while the crossing is open, and the settle count only runs down while the
start crossing is ready, so `mem_startable` equals the four old levels
ANDed. `mem_present` is gone. The scheduler keeps its own terms in
`frame_ready`, loaded from the next-state values with the start as the last
term. Its start priority is written flat, and `can_start`, `start_now` and
the start-independent part of `frame_ready` are kept nets. A new assertion
in the scheduler checks that an open crossing never refuses a start, which
is what lets `mem_start_ready` leave the start condition.

No signal moves by a cycle. `make formal` runs a miter of the scheduler and
its four crossings against their copies of commit 4f57453
(`tests/formal/reference.sh`), both driven by the same free inputs, free
`clk_mem` and `clk_eng`, and free reset requests, and asserts every output
equal in every step. The induction is helped by asserting every register of
the two hubs equal and the crossings' own invariants (the reset chains fill
from the first flop, `mem_up` leads the synchronized `eng_up`, idle follows
it, and the start crossing's toggle changes at one place at most).

    SBY 23:10:24 [build/formal/prove] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY 23:10:24 [build/formal/prove] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY 23:10:24 [build/formal/prove] summary: successful proof by k-induction.

The planted copy delays copy 0's startable level by one `clk_mem` cycle.
Its proof fails the induction on the output assertion in 34 s, and a bounded
run of it (depth 30, 20 minutes) found a trace from reset that differs at
step 15:

    SBY 22:58:07 [build/formal/planted] summary:   failed assertion start_path_miter._witness_.check_3517 at start_path.sv:206.17-206.54 step 15

## Results

Levels are counted by `flow/logic_depth.py --through --chains` on the
synthesized S netlist with the scheduler and the four crossings flattened
into `hcnn_top` (LUT4 cells, one level per carry chain). Unit timing is
`flow/unit_timing.sh UNIT 133` on seeds 1 and 2.

| Figure | Before | After |
|---|---|---|
| Levels through `can_start` and `start_now` | 10 | 8 |
| Levels through the crossing's open level | 10 | 6 |
| Levels through the crossing's idle level | 10 | 6 |
| Scheduler alone at 133 MHz | 125.06, 125.90 MHz | 133.33, 124.35 MHz |
| Engine crossing alone, `clk_mem` | 401.1, 410.7 MHz | 439.4, 403.4 MHz |
| Nets between boxes over the limit (`make box-paths`) | 0 of 321 | 0 of 321 |

Out of context the scheduler's worst path was the start path before and is
the result queue after (`push` to `queue_next`), which this change does not
touch.

The target of 5 levels is missed. The remaining 8 are the crossing's
startable LUT, `can_start`, three levels of priority, two of the `dropped`
and wait logic around a carry chain, and the register's own LUT. Yosys maps
the scheduler as one unit, and its delay-driven mapping relaxes every path
that is shorter than the unit's longest (10 levels, from `push` through the
result queue to `res_time` and `res_valid`). Flat priority and kept nets
brought the start path from 8 to 7 levels in a synthesis of the scheduler
and crossings alone, and to 8 in the full synthesis. Moving the start
decision and the registers it feeds into a kept unit of its own, or
shortening the result queue, are the next steps.

## Tests

Every run below passed unless it says otherwise.

| Command | Result |
|---|---|
| `make lint` | both variants clean (after commit 2a14e9f as well) |
| `make formal` | proof passed by k-induction at depth 4 in 27 s; the planted delay failed, as it must |
| `make -j4 sim-top` | checker self-test (15 faults caught), slice bench (10,090 and 14,049 checks), memory bench (189), and all nine scenario runs: S `linkdrop` 2,783, `errors` 1,506, `reset_mem` 968, `writes` 988, `reset_cap` in a write burst 973, `normal` 739, F `irq` 957, `c3` 476, `normal` 333 checks |
| `make test-flow` | 38 passed |
| `make mutants JOBS=2` | 17 caught, F07 and F12 proved equivalent again, F17 survived as its listed miss, the same as before; no row moved, because no fault lies in a changed file |
| `make box-paths` | 0 of 321 nets over |
| `flow/unit_timing.sh` | as in the table above |

The scheduler's new assertion that an open crossing never refuses a start
did not fire in any of these runs. It fires on a bench that drives the
scheduler alone with `engine_start_ready` tied low:

    [75] %Error: scheduler.sv:416: Assertion failed in tb.dut.unnamedblk13: scheduler: start of copy 0 refused by its open crossing

That bench was not committed.

The reset and scheduler scenarios of `make sim-top-all`, run as
`make -j3 -k top-S-reset_mem … top-F-irq`, gave these check counts:

| Scenario | S | F |
|---|---|---|
| `reset_mem` | 968 | 474 |
| `reset_eng` | 970 | 472 |
| `edge_eng` | 968 | 470 |
| `c1` | 1,272 | 619 |
| `c3` | failed, 969 passed and 1 failed | 476 |
| `lost` | 1,216 | 630 |
| `irq` | 2,006 | 957 |

S `c3` fails its first check, "scenario c3 needs variant F with stripe set".
The scenario is written for F only, and `make sim-top-all` runs it in F
alone, so this run says nothing about the change.

## Not run

The shell was not placed and routed again, so the routed `clk_mem` figure of
the shell alone is still the 100.8 MHz of commit bdb3ed0. Variant F was not
synthesized; its shell is S's. The netlist smoke test, the full-size runs and
the rest of `make sim-top-all` were not run. `make formal` is not part of
`make ci`. The proof covers the RTL's cycles with ideal synchronizers; that
the startable level implies open where two synchronizers resolve a change
apart is argued in the crossing's comment, not proved.
