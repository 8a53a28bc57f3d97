#!/usr/bin/env bash
# HyperRAM read-capture sweep runner

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

build=build/tb/mem
mkdir -p "$build"
sources="sim/ecp5/ecp5_models.sv rtl/common/rst_sync.sv rtl/common/rst_sync_high.sv rtl/common/cdc_sync.sv rtl/mem/hram_pkg.sv
         rtl/mem/burst_slice.sv rtl/mem/hram_ctrl.sv
         rtl/mem/hram_io.sv rtl/mem/hram_unit.sv tb/models/tb_pkg.sv tb/models/hyperram_model.sv
         tb/mem/tb_mem.sv"
for file in $sources tb/models/tb_macros.svh rtl/mem/capture_pacer.sv tb/mem/tb_pacer.sv tb/mem/tb_delayf.sv; do
    [ -f "$file" ] || { echo "run_mem: $file not found"; exit 1; }
done

# the DELAYF model alone, in both simulators, exact and with its spread
echo "run_mem: checking the DELAYF model"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_delayf \
    -Mdir "$build/delayf" -o tb_delayf sim/ecp5/ecp5_models.sv tb/mem/tb_delayf.sv > "$build/delayf.log" 2>&1 \
    || { tail -20 "$build/delayf.log"; echo "run_mem: DELAYF bench build failed"; exit 1; }
iverilog -g2012 -o "$build/tb_delayf.vvp" sim/ecp5/ecp5_models.sv tb/mem/tb_delayf.sv \
    || { echo "run_mem: DELAYF bench build failed in Icarus"; exit 1; }
for simulator in "$build/delayf/tb_delayf" "vvp -n $build/tb_delayf.vvp"; do
    for spread in "+delayf_tolerance_percent=0 +delayf_mismatch_percent=0" ""; do
        $simulator $spread > "$build/delayf_run.log" 2>&1 || true
        grep -E '^tb_delayf: FAIL' "$build/delayf_run.log" || true
        if ! grep -qE '^summary: 0 failed$' "$build/delayf_run.log"; then
            echo "run_mem: DELAYF model FAILED in ${simulator%% *} ${spread:-with its default spread}"
            exit 1
        fi
    done
done
echo "run_mem: DELAYF model passed in Verilator and Icarus, exact and with its default spread"

# a model whose cells all take the nominal step must fail the bench
sed 's/cell_step = step_ps \* (1.0 + mismatch_percent \* spread() \/ 100.0);/cell_step = step_ps;/' \
    sim/ecp5/ecp5_models.sv > "$build/planted_models.sv"
if cmp -s sim/ecp5/ecp5_models.sv "$build/planted_models.sv"; then
    echo "run_mem: FAILED, the planted DELAYF model equals the real one"
    exit 1
fi
iverilog -g2012 -o "$build/tb_delayf_planted.vvp" "$build/planted_models.sv" tb/mem/tb_delayf.sv \
    || { echo "run_mem: planted DELAYF bench build failed"; exit 1; }
vvp -n "$build/tb_delayf_planted.vvp" > "$build/delayf_planted.log" 2>&1 || true
if ! grep -q '^tb_delayf: FAIL, cell steps' "$build/delayf_planted.log"; then
    echo "run_mem: FAILED, the DELAYF bench passed a model without cell mismatch"
    exit 1
fi
echo "run_mem: a DELAYF model without cell mismatch failed as it must"

# the capture pacer alone, at its full 100 ms limit
echo "run_mem: checking the capture pacer"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_pacer \
    -Mdir "$build/pacer" -o tb_pacer rtl/mem/capture_pacer.sv tb/mem/tb_pacer.sv > "$build/pacer.log" 2>&1 \
    || { tail -20 "$build/pacer.log"; echo "run_mem: pacer bench build failed"; exit 1; }
"$build/pacer/tb_pacer" > "$build/pacer_run.log" 2>&1 || true
grep -E '^tb_pacer: ' "$build/pacer_run.log" || true
if ! grep -qE '^summary: [0-9]+ passed, 0 failed$' "$build/pacer_run.log"; then
    echo "run_mem: capture pacer FAILED"
    exit 1
fi
echo "run_mem: capture pacer passed"

# Run the sweep at the budget's slowest step with its tolerance and
# mismatch, taken from the budget script itself.
delay_figures=$(python3 -c "
import sys
sys.path.insert(0, 'flow')
import capture_budget as budget
print(f'+delayf_step_ps={round(1000 * min(budget.STEPS))} '
      f'+delayf_tolerance_percent={round(100 * budget.DELAY_TOLERANCE)} '
      f'+delayf_mismatch_percent={round(100 * budget.DELAY_MISMATCH_SHARE)}')") \
    || { echo "run_mem: cannot read the delay figures of flow/capture_budget.py"; exit 1; }
echo "run_mem: DELAYF figures $delay_figures"

echo "run_mem: building"
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Itb/models --top-module tb_mem \
    -Mdir "$build" -o tb_mem $sources > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "run_mem: build failed"; exit 1; }

# TB_FAIL_FAST=1 stops the sweep at its first failed check
fail_fast=""
[ "${TB_FAIL_FAST:-0}" = 1 ] && fail_fast="+fail_fast"

echo "run_mem: sweeping"
set +e
timeout "${TB_MEM_TIMEOUT:-600}" "$build/tb_mem" +verilator+rand+reset+2 $fail_fast "$@" $delay_figures 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e
summary=$(grep -E '^summary: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ "$status" != 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "run_mem: FAILED, exit status $status, ${summary:-no summary line}"
    exit 1
fi
echo "run_mem: passed, $summary"
