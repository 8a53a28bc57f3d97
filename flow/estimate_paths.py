#!/usr/bin/env python3
"""Longest register-to-register paths of one clock in a placed design."""

import argparse
import collections
import json
import re
import sys

# Cell delays in ns. They are assumed round figures for speed grade 8, not
# read from the timing database, so the paths rank causes and do not sign
# off timing.
CLOCK_TO_OUT = {"TRELLIS_FF": 0.45, "DP16KD": 3.2, "MULT18X18D": 0.6}
SETUP = 0.1
SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "MULT18X18D")
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLK0", "CLK1", "WCK")


def through_delay(cell_type, in_port, out_port):
    if cell_type == "TRELLIS_COMB":
        if in_port == "FCI" and out_port == "FCO":
            return 0.06
        if out_port == "FCO":
            return 0.35
        if out_port == "OFX":
            return 0.45
        return 0.3
    return 0.3


def short(name):
    name = re.sub(r"variant\.engine\.g_copy\[(\d)\]\.copy\.", r"c\1.", name)
    return re.sub(r"(_TRELLIS|_LUT4|_CCU2C|_DP16KD|_MULT|\$).*", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arcs", help="output of flow/arc_dump.py")
    parser.add_argument("--clock", default="$glbnet$clk_eng", help="clock net name")
    parser.add_argument("--period", type=float, default=11.11, help="ns")
    parser.add_argument("--paths", type=int, default=3, help="worst paths to print")
    args = parser.parse_args()

    try:
        with open(args.arcs) as handle:
            design = json.load(handle)
        cells = design["cells"]
        nets = design["nets"]
    except (OSError, ValueError, KeyError) as error:
        print(f"estimate_paths: FAIL: cannot read {args.arcs}: {error}")
        return 1

    # drivers, loads and clocks
    clock_of = {}
    driver_of = {}
    inputs = collections.defaultdict(set)
    for net_name, cell, port, users in nets:
        for user, user_port, delay in users:
            if user_port in CLOCK_PORTS:
                clock_of[user] = net_name
            else:
                driver_of[(user, user_port)] = (cell, port, delay)
                inputs[user].add(user_port)
    if args.clock not in clock_of.values():
        print(f"estimate_paths: FAIL: no cell is clocked by {args.clock}")
        return 1
    print(f"estimate_paths: {len(cells)} cells, {len(nets)} nets, clock {args.clock}")

    # arrival at each driving port, longest first
    arrival = {}
    previous = {}
    sys.setrecursionlimit(200000)

    def arrive(cell, port):
        key = (cell, port)
        if key in arrival:
            return arrival[key]
        cell_type = cells[cell][0]
        if cell_type in SEQUENTIAL or cell_type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            launched = cell_type in SEQUENTIAL and clock_of.get(cell) == args.clock
            arrival[key] = CLOCK_TO_OUT.get(cell_type, 0.45) if launched else float("-inf")
            previous[key] = None
            return arrival[key]
        arrival[key] = float("-inf")
        best, step = float("-inf"), None
        for in_port in inputs[cell]:
            source, source_port, delay = driver_of[(cell, in_port)]
            time = arrive(source, source_port) + max(delay, 0.0) + through_delay(cell_type, in_port, port)
            if time > best:
                best, step = time, (source, source_port)
        arrival[key], previous[key] = best, step
        return best

    ends = []
    for cell, (cell_type, _) in cells.items():
        if cell_type not in SEQUENTIAL or clock_of.get(cell) != args.clock:
            continue
        for port in inputs[cell]:
            source, source_port, delay = driver_of[(cell, port)]
            ends.append((arrive(source, source_port) + max(delay, 0.0) + SETUP, cell, port))
    ends = sorted((end for end in ends if end[0] > float("-inf")), reverse=True)
    if not ends:
        print("estimate_paths: FAIL: no register-to-register path")
        return 1

    def trace(cell, port):
        steps = [(cell, port)]
        key = driver_of[(cell, port)][:2]
        while key:
            steps.append(key)
            key = previous.get(key)
        return steps[::-1]

    # worst paths
    for time, cell, port in ends[:args.paths]:
        print(f"estimate_paths: {time:.2f} ns to {cell}.{port}")
        for step_cell, step_port in trace(cell, port):
            print(f"    {cells[step_cell][1] or '':26s} {step_cell}.{step_port}")

    # endpoints over the period, by start and end
    over = [end for end in ends if end[0] > args.period]
    groups = collections.Counter()
    for time, cell, port in over:
        groups[(short(trace(cell, port)[0][0]), short(cell))] += 1
    for (start, end), count in groups.most_common(20):
        print(f"estimate_paths: {count:5d} from {start} to {end}")
    histogram = collections.Counter(int(time) for time, _, _ in ends)
    print("estimate_paths: endpoints per ns: " + ", ".join(f"{ns}: {n}" for ns, n in sorted(histogram.items())))
    print(f"estimate_paths: worst {ends[0][0]:.2f} ns, {len(over)} of {len(ends)} endpoints over {args.period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
