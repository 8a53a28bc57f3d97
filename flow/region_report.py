# Share of each shell unit's cells inside its box, as nextpnr-ecp5 --post-route
#
# Writes one line per shell region into the file that HCNN_REGION_REPORT
# names; flow/pnr.sh judges it after nextpnr has written its outputs.

import json
import os
import sys

sys.path.insert(0, "flow")

from floorplan import ENGINE_KEEP_OUT, ENGINE_PREFIX, SHELL, in_boxes, shell_region_at  # noqa: E402
from members import assign_regions  # noqa: E402

VARIANT = os.environ.get("HCNN_VARIANT", "S")
REPORT = os.environ["HCNN_REGION_REPORT"]
LOCK = os.environ.get("HCNN_SHELL_LOCK", "")


def main():
    owner_of, unowned = assign_regions(ctx, VARIANT)
    total = {name: 0 for name in SHELL}
    inside = {name: 0 for name in SHELL}
    strays = {name: [] for name in SHELL}
    for cell_name, name in owner_of.items():
        if name not in SHELL:
            continue
        bel = ctx.cells[cell_name].bel
        if not bel:
            continue
        location = ctx.getBelLocation(bel)
        total[name] += 1
        if in_boxes(SHELL[name]["boxes"], location.x, location.y):
            inside[name] += 1
        else:
            strays[name].append(f"{cell_name} at X{location.x}/Y{location.y}")
    # engine cells in a box: hard blocks never, other cells not where the
    # variant keeps its engines out
    keep_out = ENGINE_KEEP_OUT.get(VARIANT, False)
    engine_hard, engine_logic = [], []
    for cell_name, cell in ctx.cells:
        if not cell_name.startswith(ENGINE_PREFIX) or not cell.bel:
            continue
        location = ctx.getBelLocation(cell.bel)
        box = shell_region_at(location.x, location.y)
        if not box:
            continue
        found = engine_hard if cell.type in ("MULT18X18D", "DP16KD") else engine_logic
        found.append(f"{cell_name} at X{location.x}/Y{location.y} in {box}")
    # The placer's legalisation may rip up a bound cell, so every locked
    # shell cell is checked against its site in the lock file.
    moved = []
    if LOCK:
        with open(LOCK) as handle:
            for cell_name, site in json.load(handle)["cells"].items():
                bel = ctx.cells[cell_name].bel if cell_name in ctx.cells else None
                if bel != site:
                    moved.append(f"{cell_name} on {bel} instead of {site}")
    with open(REPORT, "w") as out:
        out.write(f"cells without a region: {len(unowned)}\n")
        if LOCK:
            out.write(f"shell cells off their locked site: {len(moved)}\n")
            for line in moved[:10]:
                out.write(f"moved: {line}\n")
        out.write(f"engine hard blocks inside the boxes: {len(engine_hard)}\n")
        out.write(f"engine cells inside the boxes: {len(engine_logic)} "
                  f"({'kept out' if keep_out else 'allowed'})\n")
        for line in (engine_hard + (engine_logic if keep_out else []))[:10]:
            out.write(f"inside a box: {line}\n")
        for name in SHELL:
            share = 100.0 * inside[name] / max(1, total[name])
            out.write(f"{name} {inside[name]} of {total[name]} cells inside ({share:.2f} %)\n")
        for name in SHELL:
            for stray in strays[name][:10]:
                out.write(f"outside {name}: {stray}\n")


main()
