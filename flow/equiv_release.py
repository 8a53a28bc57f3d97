#!/usr/bin/env python3
# Netlist pass proofs of the release
"""Prove every design module of the release netlists equal before and after each shipped pass."""

import argparse
import json
import os
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv_passes import design_modules, load, prove  # noqa: E402


def open_read_carry(module):
    # the planted wrong rewrite: a carry output that a cell reads, left open
    read = {bit for cell in module["cells"].values() for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == "input" for bit in bits}
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        carry = cell["connections"].get("COUT", ["x"])[0]
        if cell["type"] == "CCU2C" and isinstance(carry, int) and carry in read:
            cell["connections"]["COUT"] = ["x"]
            return name
    return None


def same(first, second):
    return json.dumps(first, sort_keys=True) == json.dumps(second, sort_keys=True)


def jobs_of(pairs, plant):
    # (pass, variant, module, before modules, after modules). A module that
    # every variant of a pass holds alike, before and after, is the shell's
    # and is proved once.
    jobs, problems = [], []
    by_pass = {}
    for name, variant, before, after in pairs:
        by_pass.setdefault(name, []).append((variant, load(before), load(after)))
    for name, variants in by_pass.items():
        for index, (variant, before, after) in enumerate(variants):
            modules = design_modules(before)
            if modules != design_modules(after):
                problems.append(f"{name} {variant}: the pass changed the module list")
            for module in modules:
                shared = len(variants) > 1 and all(
                    module in other_before and module in other_after
                    and same(before[module], other_before[module]) and same(after[module], other_after[module])
                    for _, other_before, other_after in variants)
                if shared and index > 0:
                    continue
                if plant and module != plant:
                    continue
                jobs.append((name, "shell" if shared else variant, module, before, after))
    return jobs, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=4, action="append", default=[], metavar=("PASS", "VARIANT", "BEFORE", "AFTER"),
                        help="a shipped pass, the variant, its netlist before and after the pass")
    parser.add_argument("--out", required=True, help="folder for summary.tsv and the proofs' files")
    parser.add_argument("--jobs", type=int, default=2, help="proofs at a time")
    parser.add_argument("--limit", type=int, default=1800, help="seconds before a module's proof fails")
    parser.add_argument("--plant", metavar="MODULE", help="open a read carry output of MODULE after the pass "
                        "and prove that module alone")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "summary.tsv")
    if not args.pair:
        with open(summary, "w") as stream:
            stream.write("none\n")
        print("equiv_release: no netlist pass is shipped")
        return 0

    # list the proofs
    for name, variant, before, after in args.pair:
        for path in (before, after):
            if not os.path.exists(path):
                print(f"equiv_release: FAIL: {path} not found")
                return 1
    jobs, problems = jobs_of(args.pair, args.plant)
    for problem in problems:
        print(f"equiv_release: FAIL: {problem}")
    if problems or not jobs:
        print("equiv_release: FAIL: nothing to prove" if not jobs else "equiv_release: FAIL")
        return 1

    # plant the wrong rewrite
    if args.plant:
        for job in jobs:
            after = dict(job[4])
            after[args.plant] = json.loads(json.dumps(after[args.plant]))
            cell = open_read_carry(after[args.plant])
            if cell is None:
                print(f"equiv_release: FAIL: {args.plant} has no read carry output to open")
                return 1
            print(f"equiv_release: planted: {job[1]} {args.plant}: carry output of {cell} left open")
            jobs[jobs.index(job)] = job[:4] + (after,)
    print(f"equiv_release: {len(jobs)} proofs, {args.jobs} at a time, {args.limit} s each at most")

    # prove, largest module first
    jobs.sort(key=lambda job: -len(job[3][job[2]]["cells"]))
    started = time.monotonic()

    def work(numbered):
        number, (name, variant, module, before, after) = numbered
        begun = time.monotonic()
        verdict, detail = prove(before, after, module, os.path.join(args.out, name, f"{variant}{number:03d}"),
                                args.limit)
        seconds = time.monotonic() - begun
        print(f"equiv_release: {name} {variant} {module}: {verdict} in {seconds:.0f} s ({detail})", flush=True)
        return name, variant, module, verdict, seconds

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(work, enumerate(jobs)))

    # write the summary
    results.sort(key=lambda result: result[:3])
    with open(summary, "w") as stream:
        for name, variant, module, verdict, seconds in results:
            stream.write(f"{name}\t{variant}\t{module}\t{verdict}\t{seconds:.0f}\n")
    missed = [result for result in results if result[3] != "proved"]
    total = time.monotonic() - started
    print(f"equiv_release: {len(results) - len(missed)} of {len(results)} proved in {total:.0f} s, "
          f"summary in {summary}")
    if missed:
        print(f"equiv_release: FAIL: {len(missed)} not proved")
        return 1
    print("equiv_release: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
