# Region boxes for nextpnr-ecp5 --pre-place
#
# Run inside nextpnr (ctx is given), from the checkout's top folder. The boxes
# are in flow/floorplan.py. Settings, by environment variable:
#   HCNN_VARIANT            S, F or shell (the shell netlist with the engine
#                           stand-in)
#   HCNN_REGION_CHECK_ONLY  1 ends nextpnr after the site check, with its
#                           result as the exit status
#   HCNN_REGION_SHRINK      draws the named region one DSP column short, to
#                           show that the site check fails
#   HCNN_REGION_APPLY       shell constrains every shell cell to its box
#   HCNN_SHELL_LOCK         a lock file of flow/shell_lock.py: every shell cell
#                           it names is bound to its site there
#   HCNN_REGION_BIND        1 binds the engines' multipliers and block RAMs to
#                           the free sites of their region nearest its middle
#                           (the shell's, for the shell netlist)
#   HCNN_ENGINE_KEEP_OUT    1 keeps the engines' other cells out of the
#                           shell's boxes, and the site check then gives the
#                           engines only the sites outside the boxes (the
#                           default is the variant's in flow/floorplan.py)
#   HCNN_BOX_TABLE          a JSON file of boxes that replaces the table,
#                           to show that the site check fails on it
#   HCNN_FILLER_PLAN        writes the LUT sites that fillers take to this
#                           file and ends nextpnr (flow/fillers.py adds them)
#   HCNN_FILLERS            1 binds the netlist's fillers to the sites that the
#                           plan would take
#   HCNN_ENGINE_AREAS       1 holds each engine copy's logic to its own area
#   HCNN_ENGINE_PACK        share of the LUT sites that fillers on whole rows
#                           leave in a copy's area which its logic may fill
#                           (default 0, no rows filled)
# and, for the trials of the shell placement record: HCNN_BOX_OVERRIDE
# (name=x0,y0,x1,y1;...) redraws boxes, HCNN_REGION_ONLY and
# HCNN_REGION_TYPES limit HCNN_REGION_APPLY to named regions and cell types,
# and HCNN_REGION_LIST sets how many cells without a region are listed.
#
# The static placer legalises region constraints only at its end and never
# moves a placed cluster, while every flip-flop of a logic tile must share one
# clock and one LSR net, so a box drawn tight around the whole design stalls
# it. The shell is therefore placed alone, with its boxes applied, and the
# full runs lock that placement and place only the engines.

import json
import os
import re
import sys

sys.path.insert(0, "flow")

from floorplan import (ENGINE, ENGINE_KEEP_OUT, FILLER_PREFIX, SHELL, in_boxes, overlaps,  # noqa: E402
                       region_of_cell, shell_region_at)
from members import assign_regions  # noqa: E402
from nextpnrpy_ecp5 import STRENGTH_USER  # noqa: E402

VARIANT = os.environ.get("HCNN_VARIANT", "S")
SHRINK = os.environ.get("HCNN_REGION_SHRINK", "")
APPLY = os.environ.get("HCNN_REGION_APPLY", "0")
CHECK_ONLY = os.environ.get("HCNN_REGION_CHECK_ONLY", "0") == "1"
BIND = os.environ.get("HCNN_REGION_BIND", "0") == "1"
LOCK = os.environ.get("HCNN_SHELL_LOCK", "")
FILLER_PLAN = os.environ.get("HCNN_FILLER_PLAN", "")
FILLERS = os.environ.get("HCNN_FILLERS", "0") == "1"
ENGINE_PACK = float(os.environ.get("HCNN_ENGINE_PACK", "0"))
FILLER_SPARE = 32
COPY_AREAS = os.environ.get("HCNN_ENGINE_AREAS", "0") == "1"
KEEP_OUT = os.environ.get("HCNN_ENGINE_KEEP_OUT", "1" if ENGINE_KEEP_OUT.get(VARIANT) else "0") == "1"
HARD_TYPES = {"MULT18X18D", "ALU54B", "DP16KD"}
LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
SITE_TYPES = {"MULT18X18D": "dsp", "DP16KD": "ebr", "TRELLIS_COMB": "lut", "TRELLIS_FF": "ff"}
BOX_FILL = 0.80
ENGINE_FILL = 0.85
ENGINE_TARGET = 0.75
HARD_SPARE = 1


def fail(message):
    print(f"regions: FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


def main():
    if overlaps():
        fail(f"shell boxes overlap: {overlaps()}")
    regions = {name: {"boxes": region["boxes"]} for name, region in SHELL.items()}
    if os.environ.get("HCNN_BOX_TABLE"):
        with open(os.environ["HCNN_BOX_TABLE"]) as handle:
            for name, boxes in json.load(handle).items():
                regions[name] = {"boxes": [tuple(box) for box in boxes]}
    for override in filter(None, os.environ.get("HCNN_BOX_OVERRIDE", "").split(";")):
        name, box = override.split("=")
        regions[name] = {"boxes": [tuple(int(v) for v in box.split(","))]}
    engines = ENGINE.get(VARIANT, {})
    for name, region in engines.items():
        regions[name] = {"areas": region["areas"]}

    if SHRINK:
        regions[SHRINK] = {"boxes": shrunk_boxes(SHRINK, regions[SHRINK]["boxes"])}

    def regions_at(x, y):
        # A tile of a shell box belongs to that box and to the engine area
        # around it, because the engines may take what the shell leaves.
        found = []
        for name, region in regions.items():
            if "boxes" in region and in_boxes(region["boxes"], x, y):
                found.append(name)
                break
        for name, region in regions.items():
            if "areas" in region and in_boxes(region["areas"], x, y):
                found.append(name)
                break
        return found

    # count the sites of every region
    sites = {name: {"dsp": 0, "ebr": 0, "lut": 0, "ff": 0} for name in regions}
    hard_sites = {name: {} for name in regions}
    logic_spots = {name: [] for name in regions}
    bels_of = {name: [] for name in regions}

    # An engine copy takes only the hard blocks outside every box, and its
    # logic sites outside them, or, where it is not kept out, also the logic
    # sites that the shell leaves free in its boxes.
    outside = {name: {kind: 0 for kind in SITE_TYPES.values()} for name in engines}
    box_of_site = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        bel_type = ctx.getBelType(bel)
        kind = SITE_TYPES.get(bel_type)
        found = regions_at(location.x, location.y)
        if kind and found and found[0] in SHELL:
            box_of_site[bel] = found[0]
        elif kind:
            for name in found:
                if name in engines:
                    outside[name][kind] += 1
        for name in found:
            bels_of[name].append(bel)
            if kind:
                sites[name][kind] += 1
            if bel_type in HARD_TYPES:
                hard_sites[name].setdefault(bel_type, []).append((location.x, location.y, location.z, bel))
            if kind == "lut":
                logic_spots[name].append((location.x, location.y))

    # give every cell its region
    owner_of, unowned = assign_regions(ctx, VARIANT)
    members = {name: [] for name in regions}
    for cell_name, name in owner_of.items():
        if name not in members:
            fail(f"cell {cell_name} belongs to {name}, which this variant lacks")
        members[name].append(cell_name)
    if unowned:
        for cell_name in unowned[:int(os.environ.get("HCNN_REGION_LIST", "20"))]:
            print(f"regions: no region for {cell_name}")
        fail(f"{len(unowned)} cells belong to no region")

    # check every region's sites; an engine area has what its shell boxes
    # leave
    needs = {}
    for name in regions:
        needs[name] = {"dsp": 0, "ebr": 0, "lut": 0, "ff": 0}
        for cell_name in members[name]:
            kind = SITE_TYPES.get(ctx.cells[cell_name].type)
            if kind:
                needs[name][kind] += 1
    for name in engines:
        sites[name] = dict(outside[name])
    free_in_boxes = {kind: 0 for kind in SITE_TYPES.values()}
    if not KEEP_OUT:
        for name in SHELL:
            for kind in ("lut", "ff"):
                free_in_boxes[kind] += max(0, sites[name][kind] - needs[name][kind])
    # The engines are placed freely around the locked shell, so they are
    # checked together, against every site their areas have left (logic
    # sites outside the boxes only, when they are kept out).
    if engines:
        regions["engines"] = {}
        sites["engines"] = {kind: sum(sites[name][kind] for name in engines) + free_in_boxes[kind]
                            for kind in SITE_TYPES.values()}
        needs["engines"] = {kind: sum(needs[name][kind] for name in engines) for kind in SITE_TYPES.values()}
        members["engines"] = [cell for name in engines for cell in members[name]]
    failures = []
    for name in engines:
        have, need = sites[name], needs[name]
        print(f"regions: {name:8s} cells {len(members[name]):6d}  "
              f"DSP {need['dsp']:3d}/{have['dsp']:3d}  EBR {need['ebr']:3d}/{have['ebr']:3d}  outside the boxes")
        for kind, label in (("dsp", "DSP"), ("ebr", "EBR")):
            if need[kind] > have[kind]:
                failures.append(f"{name} needs {need[kind]} {label} sites outside the boxes and has {have[kind]}")
    for name in regions:
        if name in engines:
            continue
        have, need = sites[name], needs[name]
        print(f"regions: {name:8s} cells {len(members[name]):6d}  "
              f"DSP {need['dsp']:3d}/{have['dsp']:3d}  EBR {need['ebr']:3d}/{have['ebr']:3d}  "
              f"LUT {need['lut']:6d}/{have['lut']:6d}  FF {need['ff']:6d}/{have['ff']:6d}")
        if not members[name]:
            failures.append(f"{name} holds no cell")
        for kind, label in (("dsp", "DSP"), ("ebr", "EBR")):
            if need[kind] > have[kind]:
                failures.append(f"{name} needs {need[kind]} {label} sites and has {have[kind]}")
            elif name in SHELL and have[kind] > need[kind] + HARD_SPARE:
                failures.append(f"{name} holds {have[kind]} {label} sites for {need[kind]}, "
                                f"more than {HARD_SPARE} to spare")
        limit = BOX_FILL if name in SHELL else ENGINE_FILL
        for kind, label in (("lut", "LUTs"), ("ff", "flip-flops")):
            if need[kind] > limit * have[kind]:
                failures.append(f"{name} needs {need[kind]} {label}, over {limit:.0%} of {have[kind]}")

    # The engines' share of the logic sites outside the boxes has a target
    # of its own, which is reported here and listed while it is missed.
    if engines:
        outside_luts = sum(outside[name]["lut"] for name in engines)
        share = needs["engines"]["lut"] / outside_luts
        verdict = "within" if share <= ENGINE_TARGET else "over"
        print(f"regions: engines fill {share:.1%} of the {outside_luts} LUT sites outside the boxes, "
              f"{verdict} the {ENGINE_TARGET:.0%} target")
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

    if LOCK:
        lock_shell(LOCK)

    if BIND:
        if VARIANT != "shell":
            for name in engines:
                hard_sites[name] = {bel_type: [site for site in found if site[3] not in box_of_site]
                                    for bel_type, found in hard_sites[name].items()}
        bind_hard_blocks(SHELL if VARIANT == "shell" else engines, members, hard_sites, logic_spots)

    # no engine multiplier or block RAM may sit in a box
    inside = [f"{cell_name} on {ctx.cells[cell_name].bel} in {box_of_site[ctx.cells[cell_name].bel]}"
              for name in engines for cell_name in members[name]
              if ctx.cells[cell_name].type in HARD_TYPES and ctx.cells[cell_name].bel in box_of_site]
    if inside:
        for line in inside[:10]:
            print(f"regions: engine hard block {line}")
        fail(f"{len(inside)} engine hard blocks lie inside the shell's boxes")

    if FILLER_PLAN:
        if not (KEEP_OUT and engines):
            fail("fillers need the engines kept out of the boxes")
        write_filler_plan(FILLER_PLAN, engines, needs)
        sys.stdout.flush()
        os._exit(0)
    if FILLERS:
        bind_fillers(engines, needs)

    # Keep the engines' logic out of the shell's boxes; their hard blocks are
    # bound already, outside every box. Left free, the placer
    # scatters thousands of engine cells into the slices that the shell
    # leaves, 36 to 39 tiles on average from the middle of their copy, and
    # their long nets crowd the router.
    if KEEP_OUT and engines:
        box_bels = {bel for name in SHELL for bel in bels_of[name]}
        ctx.createRectangularRegion("engine_area", 0, 0, 0, 0)
        for bel in ctx.getBels():
            if bel not in box_bels:
                ctx.addBelToRegion("engine_area", bel)
        # With HCNN_ENGINE_AREAS each copy's logic is also held to its own
        # area, so that no copy spreads into its neighbour's.
        region_of_copy = {name: "engine_area" for name in engines}
        if COPY_AREAS:
            for name in engines:
                region_of_copy[name] = f"area_{name}"
                ctx.createRectangularRegion(region_of_copy[name], 0, 0, 0, 0)
                for bel in bels_of[name]:
                    if bel not in box_bels:
                        ctx.addBelToRegion(region_of_copy[name], bel)
        constrained = 0
        for name in engines:
            for cell_name in members[name]:
                cell = ctx.cells[cell_name]
                if not cell.bel and cell.type not in HARD_TYPES:
                    ctx.constrainCellToRegion(cell_name, region_of_copy[name])
                    constrained += 1
        print(f"regions: {constrained} engine cells kept out of the shell's boxes"
              + (", each copy in its own area" if COPY_AREAS else ""))

        # Constrain every other free logic cell too (the engine's shared
        # logic outside the copies). The annealing refinement swaps two cells
        # without testing the second one's region, so a free cell in a box
        # can pull a constrained cell into the box, and the refinement then
        # searches for ever for a site of that cell's region near it.
        kept = {cell_name for name in engines for cell_name in members[name]}
        shared = 0
        for cell_name, cell in ctx.cells:
            if cell.bel or cell.type not in LOGIC_TYPES or cell_name in kept:
                continue
            if cell_name in owner_of:
                print(f"regions: {cell_name} of {owner_of[cell_name]} is free and may swap an engine cell into a box")
                continue
            ctx.constrainCellToRegion(cell_name, "engine_area")
            shared += 1
        print(f"regions: {shared} other free cells kept out of the shell's boxes")

    if APPLY == "shell":
        only = os.environ.get("HCNN_REGION_ONLY", "")
        types = os.environ.get("HCNN_REGION_TYPES", "")
        for name in SHELL:
            if only and name not in only.split(","):
                continue
            ctx.createRectangularRegion(name, *regions[name]["boxes"][0])
            for bel in bels_of[name]:
                ctx.addBelToRegion(name, bel)
            for cell_name in members[name]:
                if types and ctx.cells[cell_name].type not in types.split(","):
                    continue
                ctx.constrainCellToRegion(cell_name, name)
        print("regions: every shell cell constrained to its box")


def shrunk_boxes(name, boxes):
    # Draw the region one DSP column short of its need: count its
    # multipliers, then end its boxes before the column of the last DSP
    # site it needs.
    need = 0
    for cell_name, cell in ctx.cells:
        if cell.type == "MULT18X18D" and region_of_cell(VARIANT, cell_name) == name:
            need += 1
    columns = []
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if ctx.getBelType(bel) == "MULT18X18D" and in_boxes(boxes, location.x, location.y):
            columns.append(location.x)
    columns.sort()
    if need == 0 or len(columns) < need:
        fail(f"{name} cannot be drawn one DSP column short")
    cut = columns[need - 1]
    print(f"regions: {name} drawn to end before DSP column {cut}, one short of its {need}")
    return [(x0, y0, min(x1, cut - 1), y1) for x0, y0, x1, y1 in boxes if x0 <= cut - 1]


def lock_shell(path):
    # Bind each shell cell to the site the shell placement gave it.
    with open(path) as handle:
        lock = json.load(handle)
    bound = 0
    for cell_name, site in lock["cells"].items():
        if cell_name not in ctx.cells:
            fail(f"lock: {cell_name} is not in this netlist")
        bel = site
        if not ctx.checkBelAvail(bel):
            fail(f"lock: site {site} of {cell_name} is taken")
        ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
        bound += 1
    # each flip-flop that the lock file could not lock, with its LUT, into
    # the free slice half nearest its shell site
    for entry in lock.get("near", []):
        x, y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)/", entry["site"]).groups())
        halves = []
        for bel in ctx.getBels():
            match = re.match(r"X(\d+)/Y(\d+)/SLICE([ABCD])\.FF([01])$", bel)
            if match:
                bx, by = int(match.group(1)), int(match.group(2))
                halves.append((abs(bx - x) + abs(by - y), bel, f"X{bx}/Y{by}/SLICE{match.group(3)}.K{match.group(4)}"))
        for _, flop_bel, lut_bel in sorted(halves):
            if not (ctx.checkBelAvail(flop_bel) and ctx.checkBelAvail(lut_bel)):
                continue
            ctx.bindBel(lut_bel, ctx.cells[entry["lut"]], STRENGTH_USER)
            ctx.bindBel(flop_bel, ctx.cells[entry["flop"]], STRENGTH_USER)
            if ctx.isBelLocationValid(flop_bel, False) and ctx.isBelLocationValid(lut_bel, False):
                bound += 2
                break
            ctx.unbindBel(lut_bel)
            ctx.unbindBel(flop_bel)
        else:
            fail(f"lock: no free slice half for {entry['flop']}")
    print(f"regions: lock bound {bound} shell cells, {len(lock['unmatched'])} left to the placer")


def filler_sites(engines, needs):
    # The static placer counts every free LUT site as room, those of the
    # boxes too, and packs the engines to full tiles wherever they go. Fill
    # each free LUT site of a box, and in each copy's area fill whole rows of
    # tiles, evenly spaced, until its logic has ENGINE_PACK of the sites that
    # remain. Whole rows, because a carry chain runs through all four slices
    # of each tile along a row, and a tile with one filler would break it.
    tiles = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "TRELLIS_COMB" or not ctx.checkBelAvail(bel):
            continue
        location = ctx.getBelLocation(bel)
        tiles.setdefault((location.x, location.y), []).append(bel)

    sites = []
    areas = {}
    boxed = [bel for tile, bels in sorted(tiles.items()) if shell_region_at(*tile) for bel in sorted(bels)]
    sites += boxed
    areas["boxes"] = {"sites": len(boxed), "need": 0, "fillers": len(boxed)}
    for name in engines:
        rows = {}
        for tile, bels in tiles.items():
            if not shell_region_at(*tile) and in_boxes(ENGINE[VARIANT][name]["areas"], *tile):
                rows.setdefault(tile[1], []).extend(bels)
        have = sum(len(bels) for bels in rows.values())
        need = needs[name]["lut"]
        share = max(0.0, have - need / ENGINE_PACK) / have if ENGINE_PACK > 0 else 0.0
        taken = 0
        for index, row in enumerate(sorted(rows)):
            if int((index + 1) * share) > int(index * share):
                sites += sorted(rows[row])
                taken += len(rows[row])
        areas[name] = {"sites": have, "need": need, "fillers": taken}
        print(f"regions: {name:8s} {taken} fillers leave {have - taken} of {have} LUT sites for {need} LUTs "
              f"({need / max(1, have - taken):.1%})")
    return sites, areas


def write_filler_plan(path, engines, needs):
    # The netlist gets FILLER_SPARE fillers fewer than the plan's sites,
    # because the variant's own lock may place a few more LUTs in the boxes.
    sites, areas = filler_sites(engines, needs)
    count = max(0, len(sites) - FILLER_SPARE)
    with open(path, "w") as handle:
        json.dump({"variant": VARIANT, "engine_pack": ENGINE_PACK, "areas": areas, "count": count}, handle)
    print(f"regions: filler plan of {count} fillers for {len(sites)} sites written to {path}")


def bind_fillers(engines, needs):
    # Take the sites again after this run's own lock, in the plan's order,
    # so that the last few sites of the last rows stay free.
    count = 0
    for cell_name, _ in ctx.cells:
        count += cell_name.startswith(FILLER_PREFIX)
    sites, _ = filler_sites(engines, needs)
    if count > len(sites):
        fail(f"fillers: the netlist has {count} fillers for {len(sites)} free sites")
    for index, bel in enumerate(sites[:count]):
        ctx.bindBel(bel, ctx.cells[f"{FILLER_PREFIX}{index}"], STRENGTH_USER)
    print(f"regions: {count} fillers bound, {len(sites) - count} filler sites left free")


def bind_hard_blocks(engines, members, hard_sites, logic_spots):
    # Take the sites nearest the middle of the region's logic, so that the
    # blocks pull the logic together instead of to an edge row, and fill them
    # in name order, so that the blocks of one memory or multiplier lie side
    # by side.
    for name in engines:
        spots = logic_spots[name]
        centre_x = sum(x for x, _ in spots) / len(spots)
        centre_y = sum(y for _, y in spots) / len(spots)
        cells = sorted((cell_name for cell_name in members[name]
                        if ctx.cells[cell_name].type in HARD_TYPES and not ctx.cells[cell_name].bel),
                       key=natural_key)
        bound = 0
        for bel_type in HARD_TYPES:
            wanted = [cell_name for cell_name in cells if ctx.cells[cell_name].type == bel_type]
            if not wanted:
                continue
            # a region short of sites takes the free ones nearest outside
            free = [site for site in hard_sites[name].get(bel_type, []) if ctx.checkBelAvail(site[3])]
            if len(free) < len(wanted):
                for other in hard_sites:
                    if other != name and other in engines:
                        free += [site for site in hard_sites[other].get(bel_type, []) if ctx.checkBelAvail(site[3])]
            free.sort(key=lambda site: abs(site[0] - centre_x) + abs(site[1] - centre_y))
            free = sorted(free[:len(wanted)], key=lambda site: (site[1], site[0], site[2]))
            if len(free) < len(wanted):
                fail(f"{name} has {len(free)} free {bel_type} sites for {len(wanted)}")
            for cell_name, site in zip(wanted, free):
                ctx.bindBel(site[3], ctx.cells[cell_name], STRENGTH_USER)
                bound += 1
        print(f"regions: {name:8s} {bound} hard blocks bound")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


main()
