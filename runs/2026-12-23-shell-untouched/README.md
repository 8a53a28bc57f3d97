# Shell untouched by the dense mode

The dense pointwise mode changed three engine sources (`engine_copy.sv`,
`engine_pkg.sv` and `engine_pointwise.sv`) and no other file that the build
reads. This record shows, cell by cell, that the shell's synthesized cells
and the shell placement are the same with and without it. Every comparison
was made with `flow/shell_compare.py`, which `make shell-compare` runs, on
netlists built by Yosys 0.69+post and placed by nextpnr-ecp5 as installed on
the build machine.

The script takes every leaf cell outside the engine region by the region
rules of `flow/floorplan.py` and compares its type, its parameters, the
attributes that change its function (the placer's and the source-location
attributes are skipped) and each port's nets. A net is known by the cell and
port that drive it, or by a top-level port or constant, so that the same net
gets the same key in both netlists. The engine region is kept as one cell, so
that a net it drives is known by the region's port. Sites are compared by
cell name, and the packer's numbered cells by their signature as in the shell
lock.

## Builds

| Build | Sources | Made with |
|---|---|---|
| pre-dense | commit 3395842, the first parent of the dense merge | `make synth-shell`, `make synth VARIANT=F`, `make shell-place` |
| dense merge | commit bbcc560 | the same |
| head | commit 83518f6, main when the work began | the same |
| head, pre-dense engine | commit 83518f6 with `rtl/engine/` of commit 3395842 checked out, not committed | the same |

Between commits 3395842 and 83518f6 the shell sources changed once, when
commit eeb103b took back the trained read capture (`hcnn_top.sv`,
`regbank.sv`, `hcnn_regs_pkg.sv`, `hram_ctrl.sv`, `hram_io.sv`,
`hram_unit.sv`, `capture_pacer.sv`, `ecp5_stubs.sv` and `files.f`). Of the
flow files, only `flow/regions.py` (commit 83518f6) is read by the shell
placement, and it came after the dense merge. `flow/mutate.py`,
`flow/capture_budget.py` and `flow/unit_timing.sh` are not read by any build
compared here. The head's shell therefore differs from the pre-dense shell for
reasons other than the dense mode, so the dense mode's own effect was taken
from the two pairs that differ only in `rtl/engine/`. Main has since moved
to commit e5a5833, which changes only `flow/shell_lock.py` and its test, and
the locks below were made with that version.

## Results

| Comparison | Shell cells | Differ |
|---|---|---|
| shell netlist, 3395842 against bbcc560 | 43,300 | 0 |
| S netlist, 3395842 against bbcc560 | 43,300 | 0 |
| F netlist, 3395842 against bbcc560 | 43,300 | 0 |
| shell netlist, head with the pre-dense engine against head | 40,679 | 0 |
| S and F netlists, the same pair | 40,679 each | 0 |
| shell placement, the same pair | 46,775 | 0 |
| S shell lock, the same pair | 46,552 | 1 |
| F shell lock, the same pair | 46,552 | 0 |

    shell_compare: netlist: 43300 shell cells compared, 0 differ
    shell_compare: netlist: 40679 shell cells compared, 0 differ
    shell_compare: placement: 46775 shell cells compared, 0 differ
    shell_compare: PASS: the shell's cells, their functions and connections and sites are the same

The shell netlists of each pair differ in two bytes of the JSON file, the
name of the `$specify2` cell inside Yosys's `$__ABC9_DELAY` blackbox
(`$specify$553571` and `$specify$555071` in the first pair). The name counts
Yosys's internal identifiers, which the larger dense engine advances, and no
cell of the design uses the module. The two shell placements of the head
pair are the same file byte for byte, with 45,449 named cells and 1,326
packer cells in the shell.

## Placement of the first pair

`make shell-place` stops at commits 3395842 and bbcc560 in the region check,
before any placement, because the trained read capture's pacer cells belong
to no region:

    regions: FAIL: 701 cells belong to no region

Their placements were therefore not compared. The shell netlists that the
placement reads are equal cell for cell, which is why the head pair was built
to compare the placement.

## One flip-flop of the S lock

The full-device run locks the shell where `make shell-place` put it, after
`flow/shell_lock.py` has matched the shell placement to the variant's own
packed netlist. With the dense engine, S's lock holds
`window.port_slice[0].slice.out_cmd_addr_TRELLIS_FF_Q_22` at its shell site.
With the pre-dense engine it is left to the placer beside its LUT:

    shell_compare: placement: site: window.port_slice[0].slice.out_cmd_addr_TRELLIS_FF_Q_22: placed near X15/Y7/SLICEB.FF1 -> X15/Y7/SLICEB.FF1

The flip-flop loads a constant zero. nextpnr's packer feeds it from the
constant LUT through DI in the pre-dense S netlist and through M in the dense
one, because the packer pairs the constant LUT with the first flip-flop of
its fanout in netlist order, and the engine's cells are part of that order.
The shell netlist is the same in both, so this is a packing effect of the
variant netlist, not a change of the shell. The dense build is the one that
matches the shell placement. In the pre-dense S lock the LUT half of that
site holds a carry cell, so the flip-flop would have been placed in another
slice half. F's locks are equal, with the same two flip-flops left near their
sites in both.

| Lock figure | S, pre-dense engine | S, dense | F, pre-dense engine | F, dense |
|---|---|---|---|---|
| cells locked | 46,550 | 46,551 | 46,550 | 46,550 |
| flip-flops swapped beside their LUT | 2 | 2 | 2 | 2 |
| flip-flops left near their site | 2 | 1 | 2 | 2 |
| shell cells unmatched | 0 | 0 | 0 | 0 |

## Yosys maps unchanged shell sources differently

The pre-dense shell and the head's shell differ in 52,747 of 61,398 cell
names. 20,719 names are found only in the first and 18,098 only in the
second. Of the cells in both, 13,895 have another connection, 2,179 another
parameter and 4 another type (the read capture's `DELAYF` cells that became
`DELAYG`). Most of this is the take-back of the read capture. Six units whose sources and parameters did
not change were also mapped to other cell counts:

| Unit | Cells, 3395842 | Cells, 83518f6 |
|---|---|---|
| `burst_slice`, 36 copies | 768 `CCU2C` | 756 `CCU2C` |
| `cam_port`, 4 copies | 5,655 `LUT4` | 5,639 `LUT4` |
| `eth_unit` | 1,962 `LUT4` | 1,964 `LUT4` |
| `mem_port_cdc`, 4 copies | 372 `CCU2C`, 1,416 `LUT4` | 388 `CCU2C`, 1,404 `LUT4` |
| `mem_window` | 163 `LUT4` | 166 `LUT4` |
| `scheduler` | 156 `CCU2C`, 1,018 `LUT4` | 152 `CCU2C`, 1,013 `LUT4` |

`eng_if_cdc` and `reset_ctl`, also unchanged, keep their counts but trade
parameters between cells of one name stem (three `reset_ctl` LUTs exchange
their INIT values). The cause inside Yosys was not traced, and the differently mapped units were
not proved equal. The dense change moved none of this. A later change of any
shell source can remap units it does not touch, so the comparison has to be
made on each change.

## Checks of the comparison

`tests/flow/test_shell_compare.py` passes on the cases of
`tests/cases/shell_compare` and fails on a changed LUT INIT, a changed
connection, a moved cell, a moved packer cell, a moved or unlocked lock entry,
and a missing, broken or unplaced input (9 passed). Three faults planted in a
copy of the script were each caught by these tests: parameters not compared
(1 failed), every driven net given one key (1 failed) and sites not compared
(2 failed). On the head's real shell netlist, one flipped INIT bit of one
scheduler LUT gave `40679 shell cells compared, 1 differ`. `make test-flow`
passed with the new test (98 passed, 2 expected failures).

## Not compared

Routing, timing and bitstreams were not compared, because no full-device run
was made (`make pnr` was not run). The site that the placer would give the
flip-flop left near its site in the pre-dense S lock was not found. The
placements of commits 3395842 and bbcc560 could not be made, as above. Engine
cells are outside the comparison by design. In a flat nextpnr netlist a net
driven by an engine cell is known by that cell's name, so a flat comparison
of two different engines would show the shell cells it feeds as changed. Net
keys follow driver names, so one renamed driver shows as a changed connection
on every load. That is why the pre-dense against head count is larger than the
cells that really changed.

To repeat the head pair, check out a second tree, build its link and run
`make shell-compare SHELL_TREE=DIR` in the first tree. Each tree's synthesis
took about 4.5 minutes and each shell placement about 4 minutes on the shared
machine.
