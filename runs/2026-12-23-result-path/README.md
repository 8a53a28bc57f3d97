# Scheduler result path from registers

The shell alone, routed in its boxes, reached 97.11 MHz on `clk_mem`. Its
worst path (10.30 ns, of which 2.19 ns logic and 8.10 ns routing, about 10
LUT levels) ran from the report crossing of engine crossing 2 through the
crossing's `mem_done` decode, the scheduler's tag compare in `done_match`,
`push`, the running count of the result queue, the indexed write and the
`res_camera` decode into `res_seq`. "Before" is commit eb28529 (`main`) and
"after" is commit fa0b2ac.

## Cause and fix

The done decision was made from the report word after it was loaded. The
crossing ANDed its valid and done bit, the scheduler compared the 8-bit tag
with the running frame's and masked the abort, and the queue then counted the
pushes camera by camera, wrote each one at the running count and read the new
head back through a multiplexer of the four frames.

The crossing now registers the done bit from the word that `cdc_bus` loads
on the next edge (`dst_next_valid` and `dst_next_data`, new outputs of the
bus crossing). The scheduler compares that word's tag one cycle early, with
the running frame's tag (gated by the frame staying) and with the tag it
issues in the same cycle, with and without the abort. In the next cycle
`engine_start` selects between the two, so `done_match` and `push` are one
LUT from flops. The queue decodes each slot's distance from the registered
count and each push's rank among the pushes below it, and a slot is written by
the push whose rank equals its distance. Whether a slot keeps its entry comes
from the number of pushes, and the head's sequence number and timestamp are
an OR of the written camera's and the kept head's, each with its own enable.
A count past the four slots wraps and writes nothing, as the old indexed
write out of range did.

No signal moves by a cycle. The new flops in the scheduler and the crossing
take the held report word on the edge that loads it into `dst_data`, so they
keep its two capture periods. They are listed as a crossing of their own
(`engine_if.report_decode`) because their capture flops lie outside
`cdc_bus`. The held word only changes while no word is arriving, and then the
compare flops can take a changing value. That is harmless, because the
scheduler uses them only in a cycle with the done flop set, and that flop is
set only from an arriving word. `lost_now` still compares the same done with
the idle level of the other synchronizer in the same cycle as before.

## Proof

`make formal` runs the miter `tests/formal/hub.sv` of the scheduler and its
four crossings against their copies of commit eb28529, `cdc_bus` now
included (`tests/formal/reference.sh`). It asserts every output and every
register of both hubs equal, and the new `done_match` and `push` equal to the
old ones. The first planted copy delays copy 0's startable level by a cycle as
before, and the second delays copy 0's done by a cycle.

    SBY  1:06:09 [build/formal/prove] summary: engine_0 (smtbmc yices) returned pass for induction
    SBY  1:06:09 [build/formal/prove] summary: successful proof by k-induction.
    SBY  1:06:33 [build/formal/planted] summary: engine_0 (smtbmc yices) returned FAIL for induction
    SBY  1:06:39 [build/formal/planted_done] summary:   failed assertion hub_miter._witness_.check_3950 at hub.sv:217.17-217.54 step 2

The proof takes 28 s and the whole target 58 s.

## Results

Levels are counted with `flow/logic_depth.py NET --through --chains` on the
synthesized S netlist (`make build/synth/S/hcnn.json`), after the scheduler
and its crossings are flattened into `hcnn_top`:

    yosys -p "read_json build/synth/S/hcnn.json; setattr -mod -unset keep_hierarchy scheduler* eng_if_cdc*; flatten; write_json flat.json"

`done_match` keeps no net of its own after mapping. Its paths start at the
crossing's done flop, the compare flops or `engine_start`, and they all pass
a LUT that reads the done flop. A short script that was not committed counted
the longest path through those LUTs in the same way.

| Net | Before | After |
|---|---|---|
| `scheduler.engine_done` (the crossing's `mem_done`) | 10 | 6 |
| LUTs that read `scheduler.engine_done` | 10 | 6 |
| `scheduler.push` | 10 | 6 |
| `scheduler.count_next` | 10 | 5 |
| `scheduler.queue_next` | 10 | 6 |
| `scheduler.head_seq` | no such net | 6 |
| `scheduler.frame_ready_unless_start` | 10 | 6 |
| `scheduler.can_start`, `scheduler.start_now` | 8 | 7 |

    before: logic_depth: scheduler.push: 10 levels through, from engine_cross[3].interface_cross.mem_done_LUT4_Z to scheduler.queue_next_LUT4_B
    after:  logic_depth: scheduler.push: 6 levels through, from scheduler.push_LUT4_Z_3 to scheduler.head_seq_LUT4_Z_12

The start path fell by one level without a change of its own, because the
scheduler's longest path no longer lets the mapper relax it.

| Figure | Before | After |
|---|---|---|
| Scheduler alone at 133 MHz, seeds 1 and 2 (`flow/unit_timing.sh scheduler 133`) | 133.33, 124.35 MHz | 163.48, 167.76 MHz |
| Nets between boxes over the limit (`make box-paths`) | 0 of 321 | 0 of 321 |

Out of context the scheduler's worst path is now the wait age compare, a
carry chain into `frame_ready`.

## Tests

| Command | Result |
|---|---|
| `make lint` | both variants clean |
| `make formal` | proof passed by k-induction at depth 4, both planted copies failed, as they must |
| `make -j3 sim-top` | passed in 8 min 53 s: checker self-test (15 passed), slice bench (10,090 and 14,049 checks), memory bench (189), S `linkdrop` 2,783, `errors` 1,506, `reset_mem` 968, `writes` 988, `reset_cap` in a write burst 973, `normal` 739, F `irq` 957, `c3` 476, `normal` 333 checks, every count the same as before |
| `make test-flow` | 38 passed |
| `make box-paths` | 0 of 321 nets over |
| `make mutants JOBS=3` | 17 caught, F07 and F12 proved equivalent again, F17 survived as its listed miss, the same as before, in 14 min 40 s. No row lies in a changed line. |

The reset and scheduler scenarios of `make sim-top-all` were run as
`make -j3 -k top-{S,F}-{reset_mem,reset_eng,edge_eng,c1,lost,irq} top-F-c3`
and passed with the same check counts as before the change:

| Scenario | S | F |
|---|---|---|
| `reset_mem` | 968 | 474 |
| `reset_eng` | 970 | 472 |
| `edge_eng` | 968 | 470 |
| `c1` | 1,272 | 619 |
| `lost` | 1,216 | 630 |
| `irq` | 2,006 | 957 |
| `c3` | not run | 476 |

## Not run

The shell was not placed and routed again, so the routed `clk_mem` figure of
97.11 MHz is from before this change, and the new crossing row has not been
checked against a routed netlist. Variant F was not synthesized, because its
shell is S's. The engine crossing was not timed alone. The netlist smoke
test, the full-size runs and the rest of `make sim-top-all` were not run. As
before, the proof takes the synchronizers as ideal, and the argument that the
compare flops may take a changing held word is made above, not proved.
