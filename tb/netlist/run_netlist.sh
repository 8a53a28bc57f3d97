#!/usr/bin/env bash
# Netlist smoke test of the top level

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

usage="usage: tb/netlist/run_netlist.sh -v S|F [-j netlist.json] [-n scenario] [-t seconds] [+plusarg ...]"
variant=""
netlist=""
scenario=normal
limit=5400
while getopts "v:j:n:t:" option; do
    case "$option" in
        v) variant="$OPTARG" ;;
        j) netlist="$OPTARG" ;;
        n) scenario="$OPTARG" ;;
        t) limit="$OPTARG" ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
shift $((OPTIND - 1))

case "$variant" in
    S) case_dir=tests/cases/ci_s ;;
    F) case_dir=tests/cases/ci_f ;;
    *) echo "$usage"; exit 2 ;;
esac
netlist="${netlist:-build/synth/$variant/hcnn.json}"

# tools and files
for tool in yosys yosys-config verilator python3 timeout flock; do
    command -v "$tool" > /dev/null || { echo "run_netlist: FAILED, $tool not found"; exit 1; }
done
datdir="$(yosys-config --datdir)"
cell_models="$datdir/lattice/common_sim.vh $datdir/lattice/ccu2c_sim.vh"
tristate_models="$datdir/simcells.v"
models="sim/ecp5/ecp5_models.sv tb/netlist/ecp5_netlist_models.sv $cell_models"
testbench="tb/models/tb_pkg.sv tb/models/cam_model.sv tb/models/hyperram_model.sv tb/models/spi_host.sv
           tb/models/rgmii_checker.sv tb/top/tb_top.sv"
includes="tb/top/scenarios.svh tb/top/scenarios_link.svh tb/top/scenarios_reset.svh tb/top/unknown_outputs.svh
          tb/models/tb_macros.svh"
for file in "$netlist" $models $tristate_models tb/netlist/hcnn_top_wrapper.sv $testbench \
            $includes rtl/top/hcnn_top.sv tb/case_plusargs.py; do
    [ -f "$file" ] || { echo "run_netlist: FAILED, $file not found"; exit 1; }
done

build="build/tb/netlist_$variant"
mkdir -p "$build"

# take the port rules' package alone, because its rules bind to RTL modules that a netlist lacks
sed -n '/^package port_rules_pkg;/,/^endpackage/p' tb/top/port_rules.sv > "$build/port_rules_pkg.sv.new"
grep -q '^endpackage' "$build/port_rules_pkg.sv.new" \
    || { echo "run_netlist: FAILED, no port_rules_pkg in tb/top/port_rules.sv"; exit 1; }
cmp -s "$build/port_rules_pkg.sv.new" "$build/port_rules_pkg.sv" || mv "$build/port_rules_pkg.sv.new" "$build/port_rules_pkg.sv"
rm -f "$build/port_rules_pkg.sv.new"
exec 9> "$build/.lock"
flock 9

# Read the variant and the cell types from the netlist. Synthesis keeps each unit as a module
# of its own, so every module that is not a blackbox is counted, and an instance of one of
# them is not a cell.
echo "run_netlist: reading $netlist"
python3 - "$netlist" > "$build/cells.txt" <<'EOF' || { echo "run_netlist: FAILED, cannot read hcnn_top from $netlist"; exit 1; }
import collections, json, re, sys

modules = json.load(open(sys.argv[1]))["modules"]
if "hcnn_top" not in modules:
    sys.exit(1)
units = {name for name, module in modules.items() if not module.get("attributes", {}).get("blackbox")}
copies = set()
for name in units:
    # F's netlist takes its engine region from a synthesis of its own
    match = re.match(r"engine_copy\$(?:hcnn_top\.variant\.engine|engine_region)\.g_copy\[(\d+)\]\.", name)
    if match:
        copies.add(match.group(1))
for name in modules["hcnn_top"]["netnames"]:
    match = re.match(r"variant\.engine\.g_copy\[(\d+)\]\.", name)
    if match:
        copies.add(match.group(1))
print("copies", len(copies))
print("modules", len(units))
kinds = collections.Counter()
for name in units:
    for cell in modules[name]["cells"].values():
        if cell["type"] in units:
            continue
        bidirectional = cell["type"] == "TRELLIS_IO" and cell["parameters"].get("DIR") == "BIDIR"
        kinds["BB" if bidirectional else cell["type"]] += 1
for kind, count in sorted(kinds.items()):
    print(kind, count)
EOF
copies=$(sed -n 's/^copies //p' "$build/cells.txt")
case "$copies" in
    4) netlist_variant=S ;;
    2) netlist_variant=F ;;
    *) echo "run_netlist: FAILED, netlist has $copies engine copies, neither variant"; exit 1 ;;
esac
if [ "$netlist_variant" != "$variant" ]; then
    echo "run_netlist: FAILED, $netlist has $copies engine copies, so it is variant $netlist_variant, not $variant"
    exit 1
fi

# Take the power-up time from the synthesis command beside the netlist. Without a log the RTL
# default is assumed, and the HyperRAM model still fails a command sent before its power-up limit.
powerup=$(sed -n 's/^ *parameter int *HRAM_POWERUP_CYCLES *= *\([0-9]*\).*/\1/p' rtl/top/hcnn_top.sv)
[ -n "$powerup" ] || { echo "run_netlist: FAILED, no HRAM_POWERUP_CYCLES default in rtl/top/hcnn_top.sv"; exit 1; }
synth_log="$(dirname "$netlist")/synth.log"
if [ -f "$synth_log" ]; then
    command=$(grep -m1 -- '-- Running command `read_slang' "$synth_log" || true)
    [ -n "$command" ] || { echo "run_netlist: FAILED, no read_slang command in $synth_log"; exit 1; }
    if ! echo "$command" | grep -q -- "-G VARIANT=\"$variant\""; then
        echo "run_netlist: FAILED, $synth_log does not synthesize VARIANT=\"$variant\""
        exit 1
    fi
    override=$(echo "$command" | sed -n 's/.*-G HRAM_POWERUP_CYCLES=\([0-9]*\).*/\1/p')
    powerup="${override:-$powerup}"
    echo "run_netlist: $synth_log gives VARIANT=\"$variant\", HRAM_POWERUP_CYCLES $powerup"
else
    echo "run_netlist: no $synth_log, HRAM_POWERUP_CYCLES taken as the RTL default $powerup"
fi
echo "run_netlist: netlist is variant $variant with $copies engine copies in $(sed -n 's/^modules //p' "$build/cells.txt") modules"

# Every cell must have exactly one model. The Yosys cell models are read from common_sim.vh
# and ccu2c_sim.vh with NO_INCLUDES defined rather than from cells_sim_ecp5.v, because that file
# adds a DP16KD blackbox and includes the BB and OFS1P3BX wrappers, which would clash with the
# project's own models.
status=0
while read -r kind count; do
    [ "$kind" = copies ] || [ "$kind" = modules ] || [ "$kind" = '$scopeinfo' ] && continue
    found=""
    for file in $models $tristate_models; do
        if sed -n 's/^module \\\{0,1\}\([A-Za-z0-9_$]*\).*/\1/p' "$file" | grep -qxF -- "$kind"; then
            found="$found $file"
        fi
    done
    case "$(echo $found | wc -w)" in
        1) echo "run_netlist: $count $kind from$found" ;;
        0) echo "run_netlist: no model of $kind"; status=1 ;;
        *) echo "run_netlist: $kind defined in$found"; status=1 ;;
    esac
done < "$build/cells.txt"
[ "$status" = 0 ] || { echo "run_netlist: FAILED, cell models do not match the netlist"; exit 1; }

# Write every module of the netlist as Verilog, the top under its own name below the wrapper.
# Blackboxes are left out, because the cell models define them. Bidirectional
# TRELLIS_IO cells go back to the BB they were mapped from, because Verilator cannot build the
# Yosys TRELLIS_IO model, which compares its T input with z.
verilog="$build/hcnn_netlist.v"
source_file="$build/netlist_source"
if [ ! -f "$verilog" ] || [ "$netlist" -nt "$verilog" ] || [ tb/netlist/run_netlist.sh -nt "$verilog" ] \
   || [ "$(cat "$source_file" 2>/dev/null)" != "$(realpath "$netlist")" ]; then
    echo "run_netlist: writing $verilog"
    start=$(date +%s)
    yosys -q -l "$build/write.log" \
        -p "read_json $netlist; chtype -map TRELLIS_IO BB t:TRELLIS_IO r:DIR=BIDIR %i; setparam -unset DIR t:BB;
            select -assert-none t:TRELLIS_IO; rename hcnn_top hcnn_netlist;
            write_verilog -noattr $verilog" \
        > /dev/null 2>&1 \
        || { tail -20 "$build/write.log"; rm -f "$verilog"; echo "run_netlist: FAILED, yosys could not write the netlist"; exit 1; }
    realpath "$netlist" > "$source_file"
    echo "run_netlist: written in $(( $(date +%s) - start )) s"
fi

# build when any source is newer than the simulation
sources="$models $verilog tb/netlist/hcnn_top_wrapper.sv $build/port_rules_pkg.sv $testbench"
binary="$build/tb_top"
defines="-DHCNN_NETLIST_VARIANT=\"$variant\" -DHCNN_NETLIST_POWERUP_CYCLES=$powerup"
if [ ! -f "$binary" ] || [ -n "$(find $sources $tristate_models $includes -newer "$binary")" ] \
   || [ "$(cat "$build/defines" 2>/dev/null)" != "$defines" ]; then
    echo "run_netlist: building variant $variant, log $build/build.log"
    start=$(date +%s)
    rm -f "$binary"
    touch "$build/.build_start"
    verilator --binary --timing -j "${NETLIST_JOBS:-6}" --timescale 1ps/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --x-assign unique --x-initial unique -DNO_INCLUDES $defines \
        -Itb/models -Itb/top --top-module tb_top -GVARIANT="\"$variant\"" \
        -Mdir "$build" -o tb_top $sources -v $tristate_models > "$build/build.log" 2>&1 &
    builder=$!

    # report the build once a minute
    until timeout 60 tail --pid="$builder" -f /dev/null; do
        objects=$(find "$build" -maxdepth 1 -name '*.o' -newer "$build/.build_start" | wc -l)
        echo "run_netlist: building for $(( $(date +%s) - start )) s, $objects objects compiled"
    done
    wait "$builder" || { tail -30 "$build/build.log"; echo "run_netlist: FAILED, build failed"; exit 1; }
    echo "$defines" > "$build/defines"
    echo "run_netlist: built in $(( $(date +%s) - start )) s"
fi
flock -u 9

# run with the model's power-up limit set to the netlist's, at 100 MHz
plusargs="$* +scenario=$scenario $(python3 tb/case_plusargs.py "$case_dir") +frame_us=250 +powerup_us=$((powerup / 100))"
log="$build/run_${scenario}.log"
echo "run_netlist: variant $variant scenario $scenario, limit $limit s, log $log"
start=$(date +%s)
set +e
timeout "$limit" "$binary" +verilator+rand+reset+2 +verilator+seed+1 $plusargs 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
seconds=$(( $(date +%s) - start ))

# pass only on exit status 0 and a summary line with checks and no failures
summary=$(grep -E '^summary: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
simulated=$(grep -oE '[0-9.]+ us simulated' "$log" | tail -1 || true)
echo "run_netlist: exit status $status after $seconds s wall, ${simulated:-no simulated time reported}"
if [ "$status" = 124 ]; then
    echo "run_netlist: FAILED, time limit of $limit s reached"
    exit 1
fi
if [ "$status" -gt 128 ]; then
    echo "run_netlist: FAILED, simulation crashed with signal $((status - 128))"
    exit 1
fi
if [ -z "$summary" ]; then
    echo "run_netlist: FAILED, no summary line"
    exit 1
fi
passed=$(echo "$summary" | sed -n 's/^summary: \([0-9]*\) passed.*/\1/p')
if [ "$status" != 0 ] || [ "$passed" = 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "run_netlist: FAILED, exit status $status, $summary"
    exit 1
fi
echo "run_netlist: passed, $summary"
