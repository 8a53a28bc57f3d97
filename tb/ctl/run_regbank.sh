#!/usr/bin/env bash
# Register bank testbench runner

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

build=build/tb/regbank
mkdir -p "$build"
sources="rtl/ctl/hcnn_regs_pkg.sv rtl/common/cdc_sync.sv rtl/ctl/regbank.sv rtl/ctl/desc_store.sv tb/ctl/tb_regbank.sv"
for file in $sources; do
    [ -f "$file" ] || { echo "run_regbank: $file not found"; exit 1; }
done

echo "run_regbank: building"
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_regbank \
    -Mdir "$build" -o tb_regbank $sources > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "run_regbank: build failed"; exit 1; }

echo "run_regbank: writing and reading every register"
set +e
timeout "${TB_REGBANK_TIMEOUT:-300}" "$build/tb_regbank" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e
summary=$(grep -E '^summary: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ "$status" != 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "run_regbank: FAILED, exit status $status, ${summary:-no summary line}"
    exit 1
fi
echo "run_regbank: passed, $summary"

# A bank whose flags stop at bit 9, as before the capture fault had its
# bit, must fail the bench.
echo "run_regbank: checking that a bank without FLAGS bit 10 fails"
sed -e 's/FLAG_CAPTURE_FAULT  = 10;/FLAG_CAPTURE_FAULT  = 9;/' -e 's/FLAG_COUNT          = 11;/FLAG_COUNT          = 10;/' \
    rtl/ctl/hcnn_regs_pkg.sv > "$build/planted_regs_pkg.sv"
if cmp -s rtl/ctl/hcnn_regs_pkg.sv "$build/planted_regs_pkg.sv"; then
    echo "run_regbank: FAILED, the planted package equals the real one"
    exit 1
fi
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_regbank \
    -Mdir "$build/planted" -o tb_regbank "$build/planted_regs_pkg.sv" ${sources#rtl/ctl/hcnn_regs_pkg.sv} \
    > "$build/planted_build.log" 2>&1 || { tail -20 "$build/planted_build.log"; echo "run_regbank: planted build failed"; exit 1; }
"$build/planted/tb_regbank" > "$build/planted_run.log" 2>&1 || true
if ! grep -q "FAIL, FLAGS reads" "$build/planted_run.log"; then
    echo "run_regbank: FAILED, the bench passed a bank without FLAGS bit 10"
    exit 1
fi
echo "run_regbank: the planted bank failed as it must: $(grep -m1 'FAIL' "$build/planted_run.log")"
