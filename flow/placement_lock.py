#!/usr/bin/env python3
"""Lock file of every placed logic cell and hard block of a written design."""

import json
import sys

TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    cells = {}
    for cell_name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if cell["type"] in TYPES and bel:
            cells[cell_name] = bel
    if not cells:
        print(f"placement_lock: FAIL: {source} has no placed cells")
        sys.exit(1)
    with open(target, "w") as handle:
        json.dump({"cells": cells, "unmatched": []}, handle)
    print(f"placement_lock: {len(cells)} placed cells of {source}")


main()
