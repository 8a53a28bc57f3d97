#!/usr/bin/env bash
# Engine memory crossing rate runner

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

build=build/tb/port
mkdir -p "$build"
sources="rtl/common/cdc_sync.sv rtl/common/rst_sync.sv rtl/common/cdc_fifo.sv rtl/mem/mem_port_cdc.sv
         tb/models/tb_pkg.sv tb/mem/tb_port_cdc.sv"
for file in $sources tb/models/tb_macros.svh; do
    [ -f "$file" ] || { echo "run_port: $file not found"; exit 1; }
done

echo "run_port: building"
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Itb/models --top-module tb_port_cdc \
    -Mdir "$build" -o tb_port_cdc $sources > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; echo "run_port: build failed"; exit 1; }

# TB_FAIL_FAST=1 stops the bench at its first failed check
fail_fast=""
[ "${TB_FAIL_FAST:-0}" = 1 ] && fail_fast="+fail_fast"

echo "run_port: running"
set +e
timeout 300 "$build/tb_port_cdc" +verilator+rand+reset+2 $fail_fast "$@" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e
summary=$(grep -E '^summary: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || true)
if [ "$status" != 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "run_port: FAILED, exit status $status, ${summary:-no summary line}"
    exit 1
fi
echo "run_port: passed, $summary"
