#!/usr/bin/env bash
# Read-capture cells, packed and routed on the HyperRAM 0 pins
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
here="$root/tests/cases/capture_pack"
out="$root/build/capture_pack"
mkdir -p "$out"
cd "$out"

for tool in yosys nextpnr-ecp5 ecppack; do
    command -v "$tool" > /dev/null || { echo "capture_pack: $tool not found"; exit 1; }
done

# Take the HyperRAM 0 pins, the shared reset and the reference clock from the
# project's LPF. The test designs have scalar ports where the project has
# vectors, so the index is dropped from those names.
lpf="$root/constraints/hamble_cnn.lpf"
{
    echo 'FREQUENCY PORT "clk_ref" 25 MHZ;'
    grep -E '"(hr_rwds\[0\]|hr_dq\[[0-7]\]|hr_cs_n\[0\]|hr_ck\[0\]|hr_ck_n\[0\]|hr_reset_n|clk_ref)"' "$lpf" \
        | sed -E 's/"(hr_rwds|hr_cs_n|hr_ck|hr_ck_n)\[0\]"/"\1"/'
} > hram0.lpf
[ "$(grep -c LOCATE hram0.lpf)" = 14 ] || { echo "capture_pack: expected 14 pins in hram0.lpf"; exit 1; }

# build one design and print its nextpnr warnings and errors
build() {
    local name=$1 top=$2 setting=$3
    echo "capture_pack: $name"
    yosys -q -l "$name.synth.log" -p "$setting synth_ecp5 -top $top -json $name.json"
    if ! nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --json "$name.json" --lpf hram0.lpf \
            --textcfg "$name.config" --log "$name.pnr.log" > /dev/null 2>&1; then
        echo "capture_pack: $name: nextpnr failed"
    fi
    grep -E '^(Warning|ERROR)' "$name.pnr.log" || true
    [ -f "$name.config" ] && ecppack "$name.config" "$name.bit"
}

verdict=0
# the built unit, from the project's own sources
built=""
for file in rtl/ecp5/ecp5_stubs.sv rtl/common/rst_sync.sv rtl/common/rst_sync_high.sv rtl/common/cdc_sync.sv \
            rtl/mem/hram_pkg.sv rtl/mem/burst_slice.sv rtl/mem/hram_ctrl.sv rtl/mem/hram_io.sv rtl/mem/hram_unit.sv; do
    built="$built $root/$file"
done
for cell in EHXPLLL ODDRX1F IDDRX1F DELAYF OFS1P3BX BB; do
    built="$built --blackboxed-module $cell"
done

for name in built track dqs_rwds_dqsw dqs_rwds_dqsw270; do
    case $name in
        built)            report=$(build $name built_pack "read_slang $built $here/built_pack.sv --top built_pack;") ;;
        track)            report=$(build $name track_pack "read_verilog -sv $here/track_pack.v;") ;;
        dqs_rwds_dqsw)    report=$(build $name dqs_pack "read_verilog -sv $here/dqs_pack.v; chparam -set RWDS_AS_DQ 0 dqs_pack;") ;;
        dqs_rwds_dqsw270) report=$(build $name dqs_pack "read_verilog -sv $here/dqs_pack.v; chparam -set RWDS_AS_DQ 1 dqs_pack;") ;;
    esac
    echo "$report"
    if echo "$report" | grep -qE '^(Warning|ERROR)|failed' || [ ! -f "$name.bit" ]; then
        echo "capture_pack: $name FAILED"
        verdict=1
    else
        echo "capture_pack: $name packed and routed without a warning"
    fi
done

# The bad case puts input and output gearing cells on one pin and must be
# reported.
report=$(build mixed mixed_pack "read_verilog -sv $here/mixed_pack.v;")
echo "$report"
if echo "$report" | grep -q 'unofficial and unsupported'; then
    echo "capture_pack: mixed gearing reported, as it must be"
else
    echo "capture_pack: mixed gearing NOT reported"
    verdict=1
fi

if [ $verdict = 0 ]; then
    echo "capture_pack: 5 passed, 0 failed"
else
    echo "capture_pack: FAILED"
fi
exit $verdict
