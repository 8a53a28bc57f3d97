#!/usr/bin/env bash
# Full-device place and route of one variant and seed
set -euo pipefail

variant=$1
seed=$2
netlist=${PNR_NETLIST:-build/synth/$variant/hcnn.json}
shell=${PNR_SHELL:-build/pnr/shell/placed.json}
out=build/pnr/$variant/${PNR_TAG:-}seed$seed
mkdir -p "$out"
device=(--85k --package CABGA381 --speed 8 --lpf constraints/hamble_cnn.lpf)

# A first run may let timing fail so that its report can be read; a release
# run never does.
allow=()
if [ "${PNR_ALLOW_FAIL:-0}" = 1 ]; then
    allow=(--timing-allow-fail)
    echo "pnr: timing failures allowed for this run"
fi

echo "pnr: variant $variant seed $seed into $out"
rm -f "$out/report.json" "$out/routed.json" "$out/routed.sdf" "$out/hcnn.config" \
    "$out/crossings.json" "$out/crossings.txt" "$out/regions.txt" "$out/lock.json" "$out/route_status.txt" \
    "$out/hcnn.bit" "$out/placement.png" "$out/timing.txt" "$out/rxc_route.txt"

# lock the shell where the shell placement put it
echo "pnr: locking the shell from $shell"
[ -f "$shell" ] || { echo "pnr: $shell not found (make shell-place)"; exit 1; }
nextpnr-ecp5 "${device[@]}" --json "$netlist" --pack-only --write "$out/packed.json" --log "$out/pack.log" > /dev/null
python3 flow/shell_lock.py "$shell" "$out/packed.json" "$out/lock.json"
rm -f "$out/packed.json"

# Fill the free LUT sites of the boxes and whole rows of each copy's area
# with unconnected LUTs, so that the placer spreads the engines evenly over
# what is left (doc/floorplan.rst, Fillers). The fillers have no nets, so
# the netlist with them must pack and lock exactly as the one without.
if [ "${PNR_FILLERS:-1}" = 1 ]; then
    echo "pnr: planning fillers"
    rm -f "$out/fillers.json"
    HCNN_VARIANT=$variant HCNN_SHELL_LOCK=$out/lock.json HCNN_REGION_BIND=1 HCNN_FILLER_PLAN=$out/fillers.json \
        nextpnr-ecp5 "${device[@]}" --json "$netlist" --pre-place flow/regions.py --no-route \
        --log "$out/fillers.log" > "$out/fillers.txt" || true
    [ -f "$out/fillers.json" ] || { echo "pnr: no filler plan; see $out/fillers.log"; exit 1; }
    grep "regions: .* fillers leave" "$out/fillers.txt"
    python3 flow/fillers.py "$netlist" "$out/fillers.json" "$out/netlist.json"
    netlist=$out/netlist.json
    export HCNN_FILLERS=1

    echo "pnr: locking the shell again with the fillers"
    mv "$out/lock.json" "$out/lock_plain.json"
    nextpnr-ecp5 "${device[@]}" --json "$netlist" --pack-only --write "$out/packed.json" --log "$out/pack.log" > /dev/null
    python3 flow/shell_lock.py "$shell" "$out/packed.json" "$out/lock.json"
    rm -f "$out/packed.json"
    cmp -s "$out/lock.json" "$out/lock_plain.json" \
        || { echo "pnr: the fillers changed the shell lock"; exit 1; }
fi

# A release run stops nextpnr after PNR_TIME_LIMIT seconds, so that a route
# that does not converge ends as a failed run with its arcs left on record.
limit=()
if [ -n "${PNR_TIME_LIMIT:-}" ]; then
    limit=(timeout "$PNR_TIME_LIMIT")
    echo "pnr: nextpnr stopped after $PNR_TIME_LIMIT s"
fi

# The static placer runs eight threads unless told otherwise; its result
# does not depend on the count.
placer=(--placer "${PNR_PLACER:-static}" --seed "$seed" --threads "${PNR_THREADS:-1}" --pre-place flow/regions.py)

# A placement-only run stops before routing and reports the legalisation
# and the placer's clock estimates.
if [ "${PNR_PLACE_ONLY:-0}" = 1 ]; then
    echo "pnr: placement only"
    rm -f "$out/placed.json" "$out/placement.txt"
    HCNN_VARIANT=$variant HCNN_SHELL_LOCK=$out/lock.json HCNN_REGION_BIND=1 \
        "${limit[@]}" nextpnr-ecp5 "${device[@]}" --json "$netlist" "${placer[@]}" --no-route --timing-allow-fail \
        --write "$out/placed.json" --log "$out/nextpnr.log" || echo "pnr: nextpnr failed or was stopped"
    python3 flow/placement_report.py "$out/nextpnr.log" | tee "$out/placement.txt"
    exit "${PIPESTATUS[0]}"
fi

routed=0
started=$(date +%s)
HCNN_VARIANT=$variant HCNN_SHELL_LOCK=$out/lock.json HCNN_REGION_BIND=1 HCNN_REGION_REPORT=$out/regions.txt \
    HCNN_RXC_ROUTE=$out/rxc_route.txt \
    "${limit[@]}" nextpnr-ecp5 "${device[@]}" --json "$netlist" "${placer[@]}" \
    --pre-route flow/rxc_route.py --router "${PNR_ROUTER:-router1}" \
    --post-route flow/region_report.py --post-route flow/rxc_route.py \
    --write "$out/routed.json" --sdf "$out/routed.sdf" --textcfg "$out/hcnn.config" \
    --report "$out/report.json" --log "$out/nextpnr.log" "${allow[@]}" && routed=1

# Route status for the release summary. nextpnr reports a missed clock as
# an error at the end but still writes its outputs, so a run that routed is
# judged and drawn all the same.
elapsed=$(( $(date +%s) - started ))
complete=$routed
if [ $routed = 1 ]; then
    echo "routed in $elapsed s" > "$out/route_status.txt"
elif grep -q "Routing complete" "$out/nextpnr.log" && [ -f "$out/routed.json" ]; then
    echo "routed in $elapsed s, nextpnr failed after routing" > "$out/route_status.txt"
    complete=1
else
    left=$(awk -F'|' '/^Info: +[0-9]+ \|/ { gsub(/ /, "", $4); last = $4 } END { print last }' "$out/nextpnr.log")
    if [ -n "$left" ]; then
        echo "not routed after $elapsed s, $left arcs left" > "$out/route_status.txt"
    else
        echo "not routed after $elapsed s, routing not started" > "$out/route_status.txt"
    fi
fi
cat "$out/route_status.txt"

echo "pnr: judging timing"
status=0
python3 flow/timing_report.py "$out/report.json" "$out/nextpnr.log" | tee "$out/timing.txt" || status=1

# nextpnr writes the routed netlist and its delays even when timing fails.
# The shell alone is S's netlist with the engine stand-in, so it is checked
# against S's rows; the engines' own crossings are not in it.
crossing_variant=$variant
[ "$variant" = shell ] && crossing_variant=S
echo "pnr: checking the clock crossings"
python3 flow/crossings.py --variant "$crossing_variant" --netlist "$out/routed.json" --sdf "$out/routed.sdf" \
    --report "$out/report.json" --out "$out" || status=1

if [ $complete = 0 ]; then
    echo "pnr: nextpnr failed; see $out/nextpnr.log"
    exit 1
fi
[ $routed = 1 ] || { echo "pnr: nextpnr failed after routing; see $out/nextpnr.log"; status=1; }

echo "pnr: checking the rgmii_rxc route"
cat "$out/rxc_route.txt" 2>/dev/null || echo "pnr: no $out/rxc_route.txt"
grep -q "^rxc_route: PASS" "$out/rxc_route.txt" 2>/dev/null \
    || { echo "pnr: rgmii_rxc is not on the route locked before routing"; status=1; }

echo "pnr: interface delays"
python3 flow/io_budget.py "$out" | tee "$out/io_budget.txt" || status=1

echo "pnr: judging the shell's boxes"
cat "$out/regions.txt"
python3 flow/box_verdict.py "$out/regions.txt" \
    || { echo "pnr: shell cells outside their boxes or engine cells inside them"; status=1; }

echo "pnr: drawing placement"
python3 flow/placement_png.py "$out/routed.json" "$out/placement.png"

echo "pnr: packing bitstream"
ecppack "$out/hcnn.config" "$out/hcnn.bit"

exit $status
