#!/usr/bin/env bash
# Out-of-context timing of one unit
set -euo pipefail

unit=$1
frequency=${2:-133}
seeds=${UNIT_SEEDS:-1 2}
out=build/unit/$unit${UNIT_TAG:-}
mkdir -p "$out"

# synthesize the unit alone
primitives="EHXPLLL ODDRX1F IDDRX1F DELAYG DELAYF DCCA OFS1P3BX BB MULT18X18D"
blackboxes=""
for primitive in $primitives; do blackboxes="$blackboxes --blackboxed-module $primitive"; done
sources="rtl/ecp5/ecp5_stubs.sv $(sed -e 's/#.*//' rtl/files.f | tr '\n' ' ')"
echo "unit_timing: synthesizing $unit ${UNIT_PARAMS:-}"
yosys -q -l "$out/synth.log" -p "read_slang $sources --top $unit ${UNIT_PARAMS:-} $blackboxes; \
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/stat.txt stat"

# place and route each seed, one core each
for seed in $seeds; do
    echo "unit_timing: placing $unit seed $seed at $frequency MHz"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --freq "$frequency" --seed "$seed" --json "$out/$unit.json" \
        --log "$out/seed$seed.log" --quiet > /dev/null 2>&1 &
done
wait || true

# read the routed figures; a seed without them fails
status=0
for seed in $seeds; do
    log="$out/seed$seed.log"
    if ! grep -q "Routing complete" "$log"; then
        echo "unit_timing: $unit seed $seed: not routed, see $log"
        status=1
        continue
    fi
    sed -n '/Routing complete/,$p' "$log" | grep "Max frequency for clock" \
        | sed -e "s/^.*clock *'\([^']*\)': */unit_timing: $unit seed $seed \1 /" > "$out/seed$seed.fmax"
    if [ ! -s "$out/seed$seed.fmax" ]; then
        echo "unit_timing: $unit seed $seed: no frequency report in $log"
        status=1
        continue
    fi
    cat "$out/seed$seed.fmax"
    grep -q FAIL "$out/seed$seed.fmax" && status=1
done
exit $status
