#!/usr/bin/env bash
# Top-level testbench runner

set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

simulator=verilator
variant=S
case_dir=""
scenario=normal
seed=1
limit=3600
tag=""
build_only=0
while getopts "bs:v:c:n:r:t:l:" option; do
    case "$option" in
        s) simulator="$OPTARG" ;;
        v) variant="$OPTARG" ;;
        c) case_dir="$OPTARG" ;;
        n) scenario="$OPTARG" ;;
        r) seed="$OPTARG" ;;
        t) limit="$OPTARG" ;;
        l) tag="_$OPTARG" ;;
        b) build_only=1 ;;
        *) echo "usage: tb/run_top.sh [-b] [-s verilator|icarus] [-v S|F] [-c case] [-n scenario] [-r seed] [-t seconds] [-l log tag] [+plusarg ...]"
           exit 2 ;;
    esac
done
shift $((OPTIND - 1))

if [ -z "$case_dir" ]; then
    case "$variant" in
        S) case_dir=tests/cases/ci_s ;;
        F) case_dir=tests/cases/ci_f ;;
        *) echo "run_top: variant must be S or F"; exit 2 ;;
    esac
fi

# sources
if [ ! -f rtl/files.f ]; then
    echo "run_top: rtl/files.f not found"
    exit 1
fi
simulation_models="${TB_SIM_MODELS:-sim/ecp5/ecp5_models.sv}"

# a source that only declares primitives the simulation models define is left out
simulated=$(cat $simulation_models | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
rtl=""
for file in $(sed -e 's/#.*//' rtl/files.f); do
    declared=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file" | sort -u)
    if [ -n "$declared" ] && [ -z "$(comm -23 <(echo "$declared") <(echo "$simulated"))" ]; then
        echo "run_top: $file left out, its modules come from the simulation models"
        continue
    fi
    rtl="$rtl $file"
done
models="tb/models/tb_pkg.sv tb/models/cam_model.sv tb/models/hyperram_model.sv tb/models/spi_host.sv
        tb/models/rgmii_checker.sv tb/top/engine_monitor.sv"
sources="$simulation_models $rtl $models tb/top/port_rules.sv tb/top/tb_top.sv"
includes="tb/top/scenarios.svh tb/top/scenarios_link.svh tb/top/scenarios_reset.svh tb/top/unknown_outputs.svh tb/models/tb_macros.svh"
includes="$includes tb/top/scenarios_errors.svh"
includes="$includes tb/top/scenarios_capture.svh"
includes="$includes tb/top/scenarios_memdown.svh"
for file in $sources $includes; do
    [ -f "$file" ] || { echo "run_top: $file not found"; exit 1; }
done

# TB_COVERAGE=1 builds apart with line coverage and writes coverage.dat,
# TB_THREADS=n builds apart with n Verilator threads
coverage_flags=""
build="build/tb/${simulator}_${variant}"
if [ "${TB_COVERAGE:-0}" = 1 ]; then
    coverage_flags="--coverage-line"
    build="${build}_coverage"
fi
thread_flags=""
if [ -n "${TB_THREADS:-}" ] && [ "$simulator" = verilator ]; then
    thread_flags="--threads $TB_THREADS"
    build="${build}_threads$TB_THREADS"
fi
logs=build/tb/runs
mkdir -p "$build" "$logs"

# build when any source is newer than the simulation
case "$simulator" in
    verilator) binary="$build/tb_top" ;;
    icarus) binary="$build/tb_top.vvp" ;;
    *) echo "run_top: simulator must be verilator or icarus"; exit 2 ;;
esac
# runs in parallel share one build, so it is made under a lock
exec 9> "$build/.lock"
flock 9
stale=1
if [ -f "$binary" ] && [ -z "$(find $sources $includes -newer "$binary")" ]; then
    stale=0
fi
if [ "$stale" = 1 ]; then
    echo "run_top: building $simulator variant $variant"
    start=$(date +%s)
    if [ "$simulator" = verilator ]; then
        verilator --binary --timing -j 2 --timescale 1ps/1ps $coverage_flags $thread_flags +define+TB_ENGINE_MONITOR \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            --x-assign unique --x-initial unique \
            -Itb/models -Itb/top --top-module tb_top -GVARIANT="\"$variant\"" \
            -Mdir "$build" -o tb_top $sources > "$build/build.log" 2>&1 \
            || { tail -30 "$build/build.log"; echo "run_top: build failed"; exit 1; }
    else
        iverilog -g2012 -DTB_ENGINE_MONITOR -Ptb_top.VARIANT="\"$variant\"" -Itb/models -Itb/top -s tb_top \
            -o "$binary" $sources > "$build/build.log" 2>&1 \
            || { tail -30 "$build/build.log"; echo "run_top: build failed"; exit 1; }
    fi
    echo "run_top: built in $(( $(date +%s) - start )) s"
fi
flock -u 9

# -b builds the simulator and runs nothing
if [ "$build_only" = 1 ]; then
    echo "run_top: $simulator variant $variant built"
    exit 0
fi

# run
# plusargs given on the command line come first, because the first match wins;
# TB_FAIL_FAST=1 stops the run at its first failed check
plusargs="$* +scenario=$scenario $(python3 tb/case_plusargs.py "$case_dir") +frame_us=250"
[ "${TB_FAIL_FAST:-0}" = 1 ] && plusargs="+fail_fast $plusargs"
# runs of one scenario with other plusargs get logs of their own, unless a
# tag names the run
label="$tag"
if [ -z "$label" ]; then
    for argument in "$@"; do
        label="${label}_$(echo "$argument" | tr -c 'A-Za-z0-9_\n' '-' | sed 's/^-*//')"
    done
fi
log="$logs/${simulator}_${variant}_$(basename "$case_dir")_${scenario}${label}.log"
echo "run_top: $simulator variant $variant scenario $scenario, log $log"
start=$(date +%s)
set +e
if [ "$simulator" = verilator ]; then
    coverage_file=""
    [ "${TB_COVERAGE:-0}" = 1 ] && coverage_file="+verilator+coverage+file+$build/coverage_$scenario.dat"
    timeout "$limit" "$binary" +verilator+rand+reset+2 +verilator+seed+"$seed" $coverage_file $plusargs 2>&1 | tee "$log"
else
    timeout "$limit" vvp -n "$binary" $plusargs 2>&1 | tee "$log"
fi
status=${PIPESTATUS[0]}
set -e
seconds=$(( $(date +%s) - start ))

# a run passes only with exit status 0 and a summary line without failures
summary=$(grep -E '^summary: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
simulated=$(grep -oE '[0-9.]+ us simulated' "$log" | tail -1 || true)
echo "run_top: exit status $status after $seconds s wall, ${simulated:-no simulated time reported}"
if [ "$status" = 124 ]; then
    echo "run_top: FAILED, time limit of $limit s reached"
    exit 1
fi
if [ -z "$summary" ]; then
    echo "run_top: FAILED, no summary line"
    exit 1
fi
if [ "$status" != 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "run_top: FAILED, $summary"
    exit 1
fi
echo "run_top: passed, $summary"
