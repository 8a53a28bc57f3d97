# Region boxes for nextpnr-ecp5 --pre-place
#
# Run inside nextpnr (ctx is given). HCNN_VARIANT selects the engine boxes,
# HCNN_REGION_SHRINK shortens one named region by one DSP column to show that
# the site check fails, and HCNN_REGION_APPLY=0 checks the sites without
# constraining any cell (shell: constrain the shell's cells only).
# HCNN_REGION_BIND=1 binds every region's multipliers and block RAMs to the
# free sites of its boxes nearest the middle of its logic sites, and leaves
# the logic free. HCNN_REGION_CHECK_ONLY=1 ends nextpnr after the check, with
# its result as the exit status.
#
# The static placer legalises region constraints only at its end, and it never
# moves a placed carry chain, distributed RAM or LUT and flip-flop pair, while
# every flip-flop of a logic tile must share one clock and one LSR net. A logic
# region drawn as tight as these boxes runs out of usable tiles, and the
# legaliser then searches without end, so the flow binds the hard blocks
# instead.

import os
import re
import sys

from nextpnrpy_ecp5 import STRENGTH_USER

VARIANT = os.environ.get("HCNN_VARIANT", "S")
SHRINK = os.environ.get("HCNN_REGION_SHRINK", "")
APPLY = os.environ.get("HCNN_REGION_APPLY", "1")
CHECK_ONLY = os.environ.get("HCNN_REGION_CHECK_ONLY", "0") == "1"
BIND = os.environ.get("HCNN_REGION_BIND", "0") == "1"
HARD_TYPES = {"MULT18X18D", "ALU54B", "DP16KD"}
LUT_FILL = 0.85

# Tile rectangles (x0, y0, x1, y1), inclusive. The die is 126 by 95 tiles and
# the clock spine lies between columns 64 and 69. DSP rows are 10, 34 and 58,
# each with 28 sites left of the spine and 24 right of it. EBR rows are 22, 46,
# 70 and 82, each with 28 blocks left and 24 right. Cameras 1 and 3 take their
# multipliers from row 34, so that the lower engine quadrants keep the whole of
# row 58, and the right-hand engines get every EBR of their rows but the few
# that the cameras and the network need.
SHELL = {
    "control": {"prefixes": ["registers.", "spi.", "window.", "descriptors.", "reset."],
                "boxes": [(1, 1, 34, 9), (1, 10, 7, 10), (14, 22, 20, 22)]},
    "camera0": {"prefixes": ["camera[0].", "memory[0]."],
                "boxes": [(1, 11, 18, 21), (1, 22, 13, 22), (1, 23, 18, 33), (1, 34, 15, 34),
                          (1, 35, 18, 45)]},
    "camera1": {"prefixes": ["camera[1].", "memory[1]."],
                "boxes": [(1, 47, 14, 57), (1, 59, 14, 93), (16, 34, 27, 34)]},
    "network": {"prefixes": ["network."],
                "boxes": [(70, 1, 125, 9), (108, 22, 112, 22)]},
    "camera2": {"prefixes": ["camera[2].", "memory[2]."],
                "boxes": [(108, 11, 125, 21), (113, 22, 125, 22), (108, 23, 125, 33),
                          (108, 35, 125, 45), (109, 34, 125, 34)]},
    "camera3": {"prefixes": ["camera[3].", "memory[3]."],
                "boxes": [(112, 47, 125, 57), (112, 59, 125, 81), (112, 83, 125, 93),
                          (96, 34, 108, 34)]},
}

UPPER_LEFT = [(8, 10, 64, 10), (19, 11, 64, 21), (21, 22, 64, 22), (19, 23, 64, 33),
              (28, 34, 64, 34), (19, 35, 64, 45), (1, 46, 64, 46)]
LOWER_LEFT = [(15, 47, 64, 57), (14, 58, 64, 58), (15, 59, 64, 93), (14, 94, 64, 94), (1, 58, 13, 58),
              (1, 94, 13, 94)]
UPPER_RIGHT = [(65, 10, 125, 10), (65, 11, 107, 21), (65, 22, 107, 22), (65, 23, 107, 33),
               (65, 34, 95, 34), (65, 35, 107, 45), (65, 46, 125, 46)]
LOWER_RIGHT = [(65, 47, 111, 57), (65, 58, 112, 58), (65, 59, 111, 81), (65, 82, 112, 82),
               (65, 83, 111, 93), (65, 94, 112, 94), (113, 58, 125, 58), (113, 82, 125, 82),
               (113, 94, 125, 94)]

ENGINE = {
    "S": {
        "engine0": {"prefixes": ["variant.engine.g_copy[0]."], "boxes": UPPER_LEFT},
        "engine1": {"prefixes": ["variant.engine.g_copy[1]."], "boxes": LOWER_LEFT},
        "engine2": {"prefixes": ["variant.engine.g_copy[2]."], "boxes": UPPER_RIGHT},
        "engine3": {"prefixes": ["variant.engine.g_copy[3]."], "boxes": LOWER_RIGHT},
    },
    "F": {
        "engine0": {"prefixes": ["variant.engine.g_copy[0]."], "boxes": UPPER_LEFT + LOWER_LEFT},
        "engine1": {"prefixes": ["variant.engine.g_copy[1]."], "boxes": UPPER_RIGHT + LOWER_RIGHT},
    },
}

SITE_TYPES = {"MULT18X18D": "dsp", "DP16KD": "ebr", "TRELLIS_COMB": "lut"}


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def main():
    regions = dict(SHELL)
    regions.update(ENGINE[VARIANT])

    if SHRINK:
        # Draw the named region one DSP column short of its need: count its
        # multipliers, then end its boxes before the column of the last DSP
        # site it needs.
        prefixes = regions[SHRINK]["prefixes"]
        # nextpnr's iterators work in for statements only, not in comprehensions
        need = 0
        for cell_name, cell in ctx.cells:
            if cell.type == "MULT18X18D" and any(cell_name.startswith(p) for p in prefixes):
                need += 1
        columns = []
        for bel in ctx.getBels():
            location = ctx.getBelLocation(bel)
            if ctx.getBelType(bel) == "MULT18X18D" and inside(regions[SHRINK]["boxes"], location.x, location.y):
                columns.append(location.x)
        columns.sort()
        if need == 0 or len(columns) < need:
            raise RuntimeError(f"regions: {SHRINK} cannot be drawn one DSP column short")
        cut = columns[need - 1]
        regions[SHRINK] = dict(regions[SHRINK])
        regions[SHRINK]["boxes"] = [(x0, y0, min(x1, cut - 1), y1)
                                    for x0, y0, x1, y1 in regions[SHRINK]["boxes"] if x0 <= cut - 1]
        print(f"regions: {SHRINK} drawn to end before DSP column {cut}, one short of its {need}")

    # count the sites of every region
    sites = {name: {"dsp": 0, "ebr": 0, "lut": 0} for name in regions}
    hard_sites = {name: {} for name in regions}
    logic_spots = {name: [] for name in regions}
    owner = {}
    for bel in ctx.getBels():
        bel_type = ctx.getBelType(bel)
        kind = SITE_TYPES.get(bel_type)
        if kind is None and bel_type not in HARD_TYPES:
            continue
        location = ctx.getBelLocation(bel)
        hits = [name for name, region in regions.items()
                if inside(region["boxes"], location.x, location.y)]
        if len(hits) > 1:
            raise RuntimeError(f"regions {hits} overlap at ({location.x}, {location.y})")
        if not hits:
            continue
        if kind:
            sites[hits[0]][kind] += 1
            owner[bel] = hits[0]
        if bel_type in HARD_TYPES:
            hard_sites[hits[0]].setdefault(bel_type, []).append((location.x, location.y, location.z, bel))
        if kind == "lut":
            logic_spots[hits[0]].append((location.x, location.y))

    # count the cells each region must hold
    needs = {name: {"dsp": 0, "ebr": 0, "lut": 0} for name in regions}
    members = {name: [] for name in regions}
    for cell_name, cell in ctx.cells:
        for name, region in regions.items():
            if any(cell_name.startswith(prefix) for prefix in region["prefixes"]):
                members[name].append(cell_name)
                kind = SITE_TYPES.get(cell.type)
                if kind:
                    needs[name][kind] += 1
                break

    # Cells that the packer created (carry chain parts, for example) carry no
    # unit name; they join the region of a cell they connect to, so that a
    # chain never spans a region's edge.
    owner_of = {cell_name: name for name in regions for cell_name in members[name]}
    for cell_name, cell in ctx.cells:
        if cell_name in owner_of or not cell_name.startswith("$nextpnr"):
            continue
        neighbours = []
        for port_name, port in cell.ports:
            net = port.net
            if net is None:
                continue
            if net.driver.cell is not None:
                neighbours.append(net.driver.cell.name)
            for user in net.users:
                neighbours.append(user.cell.name)
        regions_seen = [owner_of[other] for other in neighbours if other in owner_of]
        if regions_seen:
            chosen = max(set(regions_seen), key=regions_seen.count)
            members[chosen].append(cell_name)
            owner_of[cell_name] = chosen

    failures = []
    for name in regions:
        have, need = sites[name], needs[name]
        print(f"regions: {name:8s} cells {len(members[name]):6d}  "
              f"DSP {need['dsp']:3d}/{have['dsp']:3d}  EBR {need['ebr']:3d}/{have['ebr']:3d}  "
              f"LUT {need['lut']:6d}/{have['lut']:6d}")
        if not members[name]:
            failures.append(f"{name} holds no cell")
        if need["dsp"] > have["dsp"]:
            failures.append(f"{name} needs {need['dsp']} DSP sites and has {have['dsp']}")
        if need["ebr"] > have["ebr"]:
            failures.append(f"{name} needs {need['ebr']} EBR sites and has {have['ebr']}")
        if need["lut"] > LUT_FILL * have["lut"]:
            failures.append(f"{name} needs {need['lut']} LUTs, over {LUT_FILL:.0%} of {have['lut']}")
    if failures:
        for failure in failures:
            print(f"regions: FAIL: {failure}")
        if CHECK_ONLY:
            sys.stdout.flush()
            os._exit(1)
        raise RuntimeError("region check failed")
    if CHECK_ONLY:
        print("regions: every region holds its sites")
        sys.stdout.flush()
        os._exit(0)

    if BIND:
        bind_hard_blocks(regions, members, hard_sites, logic_spots)

    if APPLY == "0":
        print("regions: site check only, logic left unconstrained")
        return

    # constrain the cells, or with HCNN_REGION_APPLY=shell only the shell's
    for name, region in regions.items():
        if APPLY == "shell" and name not in SHELL:
            continue
        ctx.createRectangularRegion(name, *region["boxes"][0])
        for box in region["boxes"][1:]:
            for bel in ctx.getBels():
                location = ctx.getBelLocation(bel)
                x0, y0, x1, y1 = box
                if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                    ctx.addBelToRegion(name, bel)
        for cell_name in members[name]:
            ctx.constrainCellToRegion(cell_name, name)
    print("regions: every region holds its sites")


def bind_hard_blocks(regions, members, hard_sites, logic_spots):
    # Take the sites nearest the middle of the region's logic, so that the
    # blocks pull the logic together instead of to an edge row, and fill them
    # in name order, so that the blocks of one memory or multiplier lie side
    # by side.
    for name in regions:
        spots = logic_spots[name]
        centre_x = sum(x for x, _ in spots) / len(spots)
        centre_y = sum(y for _, y in spots) / len(spots)
        cells = sorted((cell_name for cell_name in members[name]
                        if ctx.cells[cell_name].type in HARD_TYPES and not ctx.cells[cell_name].bel),
                       key=natural_key)
        bound = 0
        for bel_type, entries in hard_sites[name].items():
            wanted = [cell_name for cell_name in cells if ctx.cells[cell_name].type == bel_type]
            free = [site for site in entries if ctx.checkBelAvail(site[3])]
            free.sort(key=lambda site: abs(site[0] - centre_x) + abs(site[1] - centre_y))
            free = sorted(free[:len(wanted)], key=lambda site: (site[1], site[0], site[2]))
            if len(free) < len(wanted):
                raise RuntimeError(f"regions: {name} has {len(free)} free {bel_type} sites for {len(wanted)}")
            for cell_name, site in zip(wanted, free):
                ctx.bindBel(site[3], ctx.cells[cell_name], STRENGTH_USER)
                bound += 1
        print(f"regions: {name:8s} {bound} hard blocks bound")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


main()
