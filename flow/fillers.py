#!/usr/bin/env python3
# Placement fillers for a netlist
"""Adds the unconnected LUT4s of a filler plan to a netlist.

The plan is written by flow/regions.py (HCNN_FILLER_PLAN) and counts the LUT
sites that the full-device run must keep from the engines. Each filler is a
LUT4 of constant output without a net, so it needs no routing and changes
no logic. The run binds the fillers to those sites (HCNN_FILLERS).
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import FILLER_PREFIX  # noqa: E402
from netlist_json import load, save  # noqa: E402


def add_fillers(module, count):
    # A filler has no net at all, so that no name of the design's nets and
    # cells moves and the packer pairs and names every other cell as before.
    for index in range(count):
        name = f"{FILLER_PREFIX}{index}"
        if name in module["cells"]:
            raise ValueError(f"{name} is already in the netlist")
        module["cells"][name] = {
            "hide_name": 1,
            "type": "LUT4",
            "parameters": {"INIT": "0" * 16},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {},
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("plan")
    parser.add_argument("out")
    args = parser.parse_args()

    design, top, count = load(args.netlist)
    if top is None:
        print(f"fillers: FAIL: {args.netlist}: expected one top module, found {count}")
        return 1
    with open(args.plan) as handle:
        plan = json.load(handle)
    count = plan.get("count")
    if not isinstance(count, int):
        print(f"fillers: FAIL: {args.plan} gives no filler count")
        return 1

    # add the fillers and report their share of each area
    add_fillers(design["modules"][top], count)
    save(design, args.out)
    for name, figures in sorted(plan.get("areas", {}).items()):
        print(f"fillers: {name:8s} {figures['fillers']:6d} fillers on {figures['sites']:6d} LUT sites "
              f"for {figures['need']:6d} LUTs")
    print(f"fillers: {count} fillers added to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
