#!/bin/sh
# Engine region testbench runs

set -eu

usage() {
    echo "usage: tb/engine/run.sh small|dense|wide|rate|rate-all|corrupt|wide-corrupt S|F [verilator|icarus]" >&2
    exit 2
}

[ $# -ge 2 ] || usage
target=$1
variant=$2
simulator=${3:-verilator}
case $variant in S|F) ;; *) usage ;; esac
case $target in small|dense|wide|rate|rate-all|corrupt|wide-corrupt) ;; *) usage ;; esac

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build}/engine_tb
python=${PYTHON:-python3}
mkdir -p "$build"

case $simulator in
    verilator) tools="$python verilator" ;;
    icarus)    tools="$python iverilog vvp" ;;
    *)         usage ;;
esac
for tool in $tools; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

# RTL_DIR lets a planted-bug copy of the engine stand in for rtl/engine
rtl_dir=${RTL_DIR:-rtl/engine}
[ -f "$rtl_dir/engine_region.sv" ] || { echo "FAIL: no $rtl_dir/engine_region.sv" >&2; exit 1; }
rtl="$rtl_dir/engine_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v engine_pkg.sv)"
bench="tb/engine/burst_memory.sv tb/engine/tb_engine.sv"

# prepare the case from the model; DENSE=1,2,7 sets the dense flag on those layers
case $target in
    small)    size=small; mode=small; extra="" ;;
    dense)    size=small; mode=small
              extra="--case tests/cases/ci_$(echo "$variant" | tr SF sf)_dense_0_1_2" ;;
    wide)     size=small; mode=small
              extra="--case tests/cases/ci_$(echo "$variant" | tr SF sf)_wide_dense_2" ;;
    rate)     size=full;  mode=rate;  extra="" ;;
    rate-all) size=full;  mode=rate;  extra="--copies $([ "$variant" = S ] && echo 0 1 2 3 || echo 0 1)" ;;
    corrupt)  size=small; mode=small; extra="--corrupt 2:5" ;;
    wide-corrupt)
              size=small; mode=small
              extra="--case tests/cases/ci_$(echo "$variant" | tr SF sf)_wide_dense_2 --corrupt 2:5" ;;
esac
if [ -n "${DENSE:-}" ]; then
    extra="$extra --dense $DENSE"
fi
folder=$build/${target}_$variant${DENSE:+_dense_$(echo "$DENSE" | tr , _)}
echo "== preparing $folder"
# shellcheck disable=SC2086
$python tb/engine/prepare.py --variant "$variant" --size "$size" --out "$folder" $extra

# build the simulator; TB_BUILD_JOBS sets Verilator's compile jobs
objects=$build/obj_${simulator}_$variant${RTL_DIR:+_$(basename "$(dirname "$rtl_dir")")}
started=$(date +%s)
echo "== building $simulator for variant $variant"
if [ "$simulator" = verilator ]; then
    # shellcheck disable=SC2086
    verilator --binary --timing -j "${TB_BUILD_JOBS:-2}" -O3 -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY \
        --top-module tb_engine -GVARIANT="\"$variant\"" \
        -Mdir "$objects" -o Vtb_engine $rtl $bench > "$build/build_${simulator}_$variant.log" 2>&1 \
        || { tail -n 40 "$build/build_${simulator}_$variant.log"; echo "FAIL: build"; exit 1; }
    binary="$objects/Vtb_engine"
else
    mkdir -p "$objects"
    # shellcheck disable=SC2086
    iverilog -g2012 -s tb_engine -P tb_engine.VARIANT="\"$variant\"" -o "$objects/tb_engine.vvp" \
        $rtl $bench > "$build/build_${simulator}_$variant.log" 2>&1 \
        || { tail -n 40 "$build/build_${simulator}_$variant.log"; echo "FAIL: build"; exit 1; }
    binary="vvp -n $objects/tb_engine.vvp"
fi
built=$(date +%s)
echo "== built in $((built - started)) s"

# run the bench; PLUSARGS passes more settings, for example +crossing_words=512
log=$build/${target}_${simulator}_$variant${DENSE:+_dense_$(echo "$DENSE" | tr , _)}.log
echo "== running, log in $log"
status=0
# shellcheck disable=SC2086
$binary +case="$folder" +mode="$mode" +seed=1 ${PLUSARGS:-} > "$log" 2>&1 || status=$?
finished=$(date +%s)
grep -E "^(round|interface .*: (start|done)|FAIL|ERROR|MISMATCH|[0-9]+ passed)" "$log" || true
echo "== ran in $((finished - built)) s, exit status $status"

# judge; the corrupt case passes only when the flipped byte is reported and nothing else fails
if [ "$target" = corrupt ] || [ "$target" = wide-corrupt ]; then
    if [ "$status" -ne 0 ] && grep -q "^MISMATCH: .* pair 2 row 0 column 0 channel 5: " "$log" \
            && ! grep "^FAIL" "$log" | grep -vq " pair 2: 1 of "; then
        echo "PASS: the testbench caught the flipped expected byte, variant $variant"
        exit 0
    fi
    echo "FAIL: the testbench missed the flipped expected byte, variant $variant"
    exit 1
fi
if [ "$status" -ne 0 ] || ! grep -Eq "^[0-9]+ passed, 0 failed$" "$log"; then
    echo "FAIL: engine region testbench, variant $variant, $target"
    exit 1
fi
echo "PASS: engine region testbench, variant $variant, $target"
