#!/usr/bin/env python3
# Netlist pass equivalence
"""Prove modules of a netlist equal before and after a netlist pass."""

import argparse
import json
import os
import subprocess
import sys
import tempfile
import time

# cells with a logic model in the Yosys ECP5 library
MODELLED = {"LUT4", "LUT2", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4",
            "TRELLIS_RAM16X2", "DPR16X4C", "TRELLIS_COMB", "INV", "VHI", "VLO"}


def load(path):
    with open(path) as stream:
        return json.load(stream).get("modules", {})


def is_cut(cell):
    return cell["type"] not in MODELLED and not cell["type"].startswith("$")


def design_modules(modules):
    # modules of the design below its top, each with cells of its own
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    found, pending = [], list(tops)
    while pending:
        name = pending.pop()
        if name in found or not modules.get(name, {}).get("cells"):
            continue
        found.append(name)
        pending.extend(cell["type"] for cell in modules[name]["cells"].values())
    return sorted(found)


def cut_cells(before, after):
    # A cut cell becomes a shared input and its inputs become compared
    # outputs, so it must exist on both sides with the same parameters.
    problems = []
    for name, cell in sorted(before["cells"].items()):
        if not is_cut(cell):
            continue
        other = after["cells"].get(name)
        if other is None or other["type"] != cell["type"]:
            problems.append(f"{cell['type']} {name} missing after the pass")
        elif other["parameters"] != cell["parameters"]:
            problems.append(f"{cell['type']} {name} has other parameters after the pass")
    for name, cell in sorted(after["cells"].items()):
        if is_cut(cell) and name not in before["cells"]:
            problems.append(f"{cell['type']} {name} added by the pass")
    return problems


def side(module, label):
    # The module under a new name, every unconnected cell output on a net
    # of its own, because Yosys refuses an output tied to a constant, which
    # is how a pass leaves an output open.
    module = json.loads(json.dumps(module))
    module.setdefault("attributes", {}).pop("top", None)
    module["attributes"].pop("keep_hierarchy", None)
    bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    bits += [bit for cell in module["cells"].values() for pins in cell["connections"].values()
             for bit in pins if isinstance(bit, int)]
    bit = max(bits + [1]) + 1
    opened = 0
    for cell in module["cells"].values():
        for port, pins in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            for index, value in enumerate(pins):
                if not isinstance(value, int):
                    pins[index] = bit
                    bit += 1
                    opened += 1
    return {label: module}, opened


def stubs(modules, module):
    # design modules that the module instantiates, as black boxes with their ports
    found = {}
    for cell in module["cells"].values():
        child = modules.get(cell["type"])
        if child and child.get("cells"):
            found[cell["type"]] = {"attributes": {"blackbox": "00000000000000000000000000000001"},
                                   "ports": child["ports"], "cells": {}, "netnames": {}}
    return found


# Each side is flattened onto the library's models with its block RAMs,
# multipliers, I/O cells and kept submodules cut, every flip-flop and
# distributed RAM taken to one global clock by clk2fflogic so that any order
# of the clock edges is covered, and the two sides joined in a miter whose
# one output rises on any difference.
PREPARE = """
read_verilog -lib +/ecp5/cells_bb.v
read_verilog -D NO_INCLUDES +/ecp5/cells_sim.v
blackbox TRELLIS_IO
read_json {gold}
read_json {gate}
hierarchy -check
proc
flatten gold gate
delete t:$scopeinfo
tribuf -logic gold gate
memory -nomap
memory_map

# start distributed RAMs and undefined flip-flops from zero, as the bitstream does
setundef -zero -init gold gate

expose -evert gold/c:* gate/c:*
opt_clean -purge gold gate
clk2fflogic gold gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
flatten
techmap
opt -fast
dffunmap
aigmap
opt_clean
write_aiger -zinit {aiger}
"""

# sequential equivalence from the initial state
PROVE = "read_aiger {aiger}; print_stats; dprove"


def run(command, limit, log, folder):
    # (status, seconds): ok, failed or timeout. ABC writes an undecided
    # miter into its working folder, so every tool runs in the proof's own.
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit, cwd=folder)
        except subprocess.TimeoutExpired:
            return "timeout", time.monotonic() - started
    return ("ok" if result.returncode == 0 else "failed"), time.monotonic() - started


def prove(before_modules, after_modules, name, folder, limit):
    # (verdict, detail): proved, failed, timeout or error
    if name not in before_modules or name not in after_modules:
        return "error", "module missing on one side"
    before, after = before_modules[name], after_modules[name]
    problems = cut_cells(before, after)
    if problems:
        return "failed", "; ".join(problems[:3])
    children = stubs(before_modules, before)
    if children != stubs(after_modules, after):
        return "failed", "the submodules or their ports differ"

    # write both sides
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    gold, opened_gold = side(before, "gold")
    gate, opened_gate = side(after, "gate")
    gold.update(children)
    paths = {label: os.path.join(folder, f"{label}.json") for label in ("gold", "gate")}
    for label, design in (("gold", gold), ("gate", gate)):
        with open(paths[label], "w") as stream:
            json.dump({"modules": design}, stream)
    aiger = os.path.join(folder, "miter.aig")
    script = os.path.join(folder, "prepare.ys")
    with open(script, "w") as stream:
        stream.write(PREPARE.format(gold=paths["gold"], gate=paths["gate"], aiger=aiger))

    # build the miter
    started = time.monotonic()
    status, _ = run(["yosys", "-q", "-l", os.path.join(folder, "prepare.log"), "-s", script], limit,
                    os.path.join(folder, "prepare.out"), folder)
    if status == "timeout":
        return "timeout", f"no miter within {limit} s"
    if status != "ok" or not os.path.exists(aiger):
        return "error", f"Yosys failed, see {folder}/prepare.log"

    # prove it
    left = max(1, limit - (time.monotonic() - started))
    log = os.path.join(folder, "prove.log")
    status, _ = run(["yosys-abc", "-c", PROVE.format(aiger=aiger)], left, log, folder)
    if status == "timeout":
        return "timeout", f"no result within {limit} s"
    text = open(log).read()
    if status != "ok":
        return "error", f"ABC failed, see {log}"
    lines = [line.strip() for line in text.splitlines()]

    # A miter without flip-flops goes to ABC's combinational check, which
    # answers UNSATISFIABLE when no input sets the output.
    if "Networks are equivalent." in text or any(line.startswith("UNSATISFIABLE") for line in lines):
        return "proved", f"{opened_gold} and {opened_gate} open outputs, {len(before['cells'])} and " \
                         f"{len(after['cells'])} cells"
    if "not equivalent" in text.lower() or "was asserted" in text or \
            any(line.startswith("SATISFIABLE") for line in lines):
        return "failed", f"a difference is reachable, see {log}"
    return "error", f"no verdict, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="netlist before the pass")
    parser.add_argument("after", help="netlist after the pass")
    parser.add_argument("module", nargs="*", help="modules to compare, every design module if none")
    parser.add_argument("--limit", type=int, default=1800, help="seconds before a module's proof fails")
    parser.add_argument("--logs", help="folder that keeps the Yosys and ABC files")
    args = parser.parse_args()

    print(f"equiv_passes: {args.before} against {args.after}")
    before, after = load(args.before), load(args.after)
    names = args.module or design_modules(before)
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for index, name in enumerate(names):
            folder = os.path.join(args.logs or scratch, f"module{index}")
            started = time.monotonic()
            verdict, detail = prove(before, after, name, folder, args.limit)
            print(f"equiv_passes: {name}: {verdict} in {time.monotonic() - started:.0f} s ({detail})")
            failed += verdict != "proved"
    if failed:
        print(f"equiv_passes: FAIL, {failed} of {len(names)} modules not proved")
        return 1
    print(f"equiv_passes: PASS, {len(names)} modules proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
