#!/usr/bin/env python3
"""Logic levels from input ports to the next flip-flop in a synth_ecp5 netlist."""

import argparse
import functools
import json
import sys

COMBINATIONAL = {"LUT4", "CCU2C", "L6MUX21", "PFUMX"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist written by synth_ecp5")
    parser.add_argument("module", help="module whose input ports are followed")
    parser.add_argument("ports", nargs="+", help="input ports, or nets with --back")
    parser.add_argument("--back", action="store_true",
                        help="count back from each port or net to the last flip-flop, hard cell or input")
    parser.add_argument("--through", action="store_true",
                        help="count the longest path through each net, from the last flip-flop to the next")
    parser.add_argument("--chains", action="store_true",
                        help="count a carry chain as one level, not one per CCU2C")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.module not in modules:
        sys.exit(f"logic_depth: no module {args.module} in {args.netlist}")
    cells = modules[args.module]["cells"]
    ports = modules[args.module]["ports"]
    nets = modules[args.module]["netnames"]

    # index the cell inputs and the driver of each net
    loads = {}
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][port] == "output":
                    driver[bit] = name
                else:
                    loads.setdefault(bit, []).append((name, port))

    # A carry input continues the chain of the cell before, so with --chains
    # it adds no level.
    def step(port):
        return 0 if args.chains and port == "CIN" else 1

    # count LUT and carry cells up to the first sequential or hard cell
    sys.setrecursionlimit(100000)

    @functools.lru_cache(maxsize=None)
    def depth(bit):
        best = (0, "")
        for name, entry in loads.get(bit, []):
            cell = cells[name]
            if cell["type"] not in COMBINATIONAL:
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    continue
                for out in bits:
                    if isinstance(out, int):
                        levels, end = depth(out)
                        if levels + step(entry) > best[0]:
                            best = (levels + step(entry), end or name)
        return best

    # count them back to the last sequential or hard cell
    @functools.lru_cache(maxsize=None)
    def depth_back(bit):
        name = driver.get(bit)
        if name is None or cells[name]["type"] not in COMBINATIONAL:
            return (0, "")
        cell = cells[name]
        best = (1, name)
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                continue
            for source in bits:
                if isinstance(source, int):
                    levels, start = depth_back(source)
                    if levels + step(port) > best[0]:
                        best = (levels + step(port), start)
        return best

    for port in args.ports:
        if port in ports:
            bits = ports[port]["bits"]
        elif (args.back or args.through) and port in nets:
            bits = nets[port]["bits"]
        else:
            sys.exit(f"logic_depth: no {'port or net' if args.back or args.through else 'port'} {port} on {args.module}")
        bits = [bit for bit in bits if isinstance(bit, int)]
        if not bits:
            sys.exit(f"logic_depth: {port} on {args.module} has no net")
        if args.through:
            levels, start, end = max((depth_back(bit)[0] + depth(bit)[0], depth_back(bit)[1], depth(bit)[1])
                                     for bit in bits)
            print(f"logic_depth: {port}: {levels} levels through, from {start} to {end}")
        elif args.back:
            levels, start = max(depth_back(bit) for bit in bits)
            print(f"logic_depth: {port}: {levels} levels back, starting at {start}")
        else:
            levels, end = max(depth(bit) for bit in bits)
            print(f"logic_depth: {port}: {levels} levels, ending at {end}")


if __name__ == "__main__":
    main()
