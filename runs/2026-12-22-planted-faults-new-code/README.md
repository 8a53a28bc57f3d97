# Planted faults in the newest code

Four rows were drawn with `flow/mutate.py --draw POOL --count 1 --seed 22`
from four new pools, each limited to the lines that one commit last changed:
F's row fetcher (commit c4317c7), F's output writer (2201591), the
controller's registered word pull (c80b440) and the engine crossing's held
command (6eb1774). None of these commits was written by the writer of the
rows. `flow/mutate.py --run F14 F15 F16 F17 --jobs 4` on commit 2d7dc07:

    mutate: 'make sim-engine' passes on the unchanged tree in 76 s
    mutate: 'tb/run_top.sh -v F -n c3' passes on the unchanged tree in 152 s
    mutate: F14 rtl/engine/engine_reader.sv:350 drop-negation: caught by 'make sim-engine' in 86 s
    mutate: F15 rtl/engine/engine_writer.sv:229 equal-to-unequal: caught by 'make sim-engine' in 57 s
    mutate: F16 rtl/mem/hram_ctrl.sv:338 greater-equal-to-greater: caught by 'tb/run_top.sh -v F -n c3' in 89 s
    mutate: F17 rtl/mem/mem_port_cdc.sv:192 drop-negation: SURVIVED by 'tb/run_top.sh -v F -n c3' in 149 s (run_top: passed, summary: 476 passed, 0 failed)

F17 turns `!eng_closing` into `eng_closing` in the ready that follows a
taken command. The crossing then takes a command at most every other cycle,
which is slower but correct, and would take one while closing. With the
fault, F `reset_eng` (472 passed) and F `edge_eng` (470 passed) pass as well,
so no scenario reaches a command offered while the crossing closes, and no
check measures the crossing's command rate.

F17 stays in the table. `tests/mutation/missed.tsv` lists it with that
reason, and `make mutants` now runs a listed miss like any other fault and
fails if it is caught, so that the list cannot go stale. Listing the caught
F16 there made the run fail as it should:

    mutate: F16 rtl/mem/hram_ctrl.sv:338 greater-equal-to-greater: CAUGHT, though listed as missed by 'tb/run_top.sh -v F -n c3' in 90 s
    mutate: FAIL: listed as missed but caught: F16

Not done: a check of the command rate or of a command offered in the
crossing's closing cycle, which would catch F17; a row for the fix of miss B
(commit 667f0a0), whose writer also drew these rows.
