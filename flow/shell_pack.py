# Shell packing into the region boxes, as nextpnr-ecp5 --pre-route
#
# Run inside nextpnr on the shell netlist, after a placement without region
# constraints. Every shell cell is moved into its unit's box, to the free site
# nearest the tile that a bisection of the box gives it (HCNN_PACK_MAP=rank or
# linear map each coordinate instead), so that a unit fills its box evenly.
# Carry chains and distributed RAMs move whole, a LUT keeps the flip-flop it
# feeds, lone flip-flops of one control set go in pairs, and lone LUTs take
# any free half of a slice. Each move is kept only where nextpnr finds the tile legal,
# because the flip-flops of one tile share their clock and LSR net. The
# placers' own region legalisers stall on boxes this full, which is why the
# flow packs the shell here. HCNN_PACK_SAVE names a file for the placement as
# it was before packing, in the lock file's format.

import json
import os
import re
import sys

sys.path.insert(0, "flow")

from floorplan import SHELL, in_boxes  # noqa: E402
from members import assign_regions  # noqa: E402
from nextpnrpy_ecp5 import STRENGTH_USER  # noqa: E402

LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
LETTERS = "ABCD"
BEL_NAME = re.compile(r"X(\d+)/Y(\d+)/SLICE([ABCD])\.(\w+)$")
INSTANCE_SPLIT = re.compile(r"\.(?![^\[]*\])")
SMALL_MODULE = 100
RARE_SET = 8
MODULE_AREAS = os.environ.get("HCNN_PACK_AREAS", "0") == "1"
TILE_CAP = int(os.environ.get("HCNN_PACK_CAP", "8"))
PACK_MAP = os.environ.get("HCNN_PACK_MAP", "bisect")
LINEAR = PACK_MAP == "linear"
BISECT = PACK_MAP == "bisect"
# units that keep the rank map, for trials only
RANK_UNITS = [name for name in os.environ.get("HCNN_PACK_RANK_UNITS", "").split(",") if name]


def fail(message):
    print(f"shell_pack: FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


def rank_map(values, low, high):
    # each value to the middle of its share of low to high
    values = sorted(values)
    spot = {}
    for index, value in enumerate(values):
        spot.setdefault(value, []).append(low + (high - low) * (index + 0.5) / len(values))
    return {value: sum(places) / len(places) for value, places in spot.items()}


def linear_map(values, low, high):
    # the module's middle 96 % stretched or shrunk onto low to high
    ordered = sorted(values)
    first = ordered[len(ordered) // 50]
    last = ordered[-1 - len(ordered) // 50]
    scale = (high - low) / max(1, last - first)
    return {value: min(high, max(low, low + (value - first) * scale)) for value in ordered}


def place_map(values, low, high):
    return linear_map(values, low, high) if LINEAR else rank_map(values, low, high)


def bisect_map(atoms, tiles):
    # Cut the atoms at their middle cell along the longer side of the tiles,
    # and the tiles in the same proportion, until each group has one tile.
    # Every tile then takes an even share, and the order of the placement is
    # kept, where the rank map piles atoms of one placed tile onto one spot.
    targets = {}
    stack = [(list(atoms), sorted(tiles))]
    while stack:
        group, area = stack.pop()
        if not group:
            continue
        if len(area) == 1 or len(group) == 1:
            for atom in group:
                targets[id(atom)] = area[len(area) // 2]
            continue
        xs = [x for x, _ in area]
        ys = [y for _, y in area]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        group.sort(key=lambda atom: (atom[1][axis], atom[1][1 - axis]))
        area.sort(key=lambda tile: (tile[axis], tile[1 - axis]))
        weights = [len(atom[2]) for atom in group]
        total = sum(weights)
        running, cut = 0, len(group) - 1
        for index, weight in enumerate(weights):
            running += weight
            if 2 * running >= total:
                cut = index + 1
                break
        cut = min(max(cut, 1), len(group) - 1)
        count = min(len(area) - 1, max(1, round(len(area) * sum(weights[:cut]) / total)))
        stack.append((group[:cut], area[:count]))
        stack.append((group[cut:], area[count:]))
    return targets


def module_key(cell_name):
    # kept module of a cell: the instance under the unit's top, where there is one
    parts = INSTANCE_SPLIT.split(cell_name)
    return ".".join(parts[:2]) if len(parts) >= 3 else parts[0]


def split_area(tiles, modules):
    # Cut the tiles in two across their longer side, modules ordered by
    # their centre along it, each side sized by its modules' demand; repeat
    # until each module has its own area.
    if len(modules) == 1:
        return {modules[0][0]: tiles}
    xs = [x for x, _ in tiles]
    ys = [y for _, y in tiles]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    modules = sorted(modules, key=lambda m: m[2][axis])
    total = sum(m[1] for m in modules)
    best, running = None, 0
    for index in range(1, len(modules)):
        running += modules[index - 1][1]
        if best is None or abs(running - total / 2) < abs(best[1] - total / 2):
            best = (index, running)
    index, first = best
    tiles = sorted(tiles, key=lambda t: (t[axis], t[1 - axis]))
    count = min(len(tiles) - 1, max(1, round(len(tiles) * first / total)))
    areas = split_area(tiles[:count], modules[:index])
    areas.update(split_area(tiles[count:], modules[index:]))
    return areas


def port_net(cell_name, port_name):
    for name, port in ctx.cells[cell_name].ports:
        if name == port_name:
            return port.net
    return None


def control_set(cell_name):
    # clock, reset and enable of a flip-flop, which the two of a slice share
    return tuple(getattr(port_net(cell_name, port), "name", None) for port in ("CLK", "LSR", "CE"))


def main():
    owner_of, unowned = assign_regions(ctx, "shell")
    if os.environ.get("HCNN_PACK_SAVE"):
        placement = {}
        for cell_name, cell in ctx.cells:
            if cell.bel and cell.type in LOGIC_TYPES | {"DP16KD", "MULT18X18D"}:
                placement[cell_name] = cell.bel
        with open(os.environ["HCNN_PACK_SAVE"], "w") as handle:
            json.dump({"cells": placement, "unmatched": []}, handle)
    if unowned:
        fail(f"{len(unowned)} cells belong to no region, first {unowned[0]}")

    # logic tiles of each box
    tiles_of = {name: set() for name in SHELL}
    slice_bels = set()
    for bel in ctx.getBels():
        if ".K" in bel or ".FF" in bel or ".RAMW" in bel:
            slice_bels.add(bel)
        match = BEL_NAME.match(bel)
        if not match or match.group(4) != "K0" or match.group(3) != "A":
            continue
        x, y = int(match.group(1)), int(match.group(2))
        for name, region in SHELL.items():
            if in_boxes(region["boxes"], x, y):
                tiles_of[name].add((x, y))

    # slices of the shell, as placed; a constant driver of the packer goes
    # with the flip-flop whose data input it feeds
    slices = {}
    for cell_name, cell in ctx.cells:
        if cell.type not in LOGIC_TYPES or not cell.bel:
            continue
        if cell_name not in owner_of and not cell_name.startswith("$PACKER"):
            continue
        match = BEL_NAME.match(cell.bel)
        if not match:
            fail(f"{cell_name} on {cell.bel} is not on a slice")
        key = (int(match.group(1)), int(match.group(2)), match.group(3))
        slices.setdefault(key, []).append((cell_name, match.group(4)))

    # join chained slices, and the three slices of a distributed RAM
    link = {}
    for key, members in slices.items():
        for cell_name, site in members:
            cell = ctx.cells[cell_name]
            if cell.type == "TRELLIS_RAMW":
                x, y, _ = key
                group = [(x, y, letter) for letter in "ABC" if (x, y, letter) in slices]
                for other in group:
                    link.setdefault(key, set()).add(other)
                    link.setdefault(other, set()).add(key)
            if cell.type == "TRELLIS_COMB":
                for port_name, port in cell.ports:
                    if port_name not in ("FCO", "FCI") or port.net is None:
                        continue
                    # nextpnr's iterators work in for statements only
                    ends = [port.net.driver.cell]
                    for user in port.net.users:
                        ends.append(user.cell)
                    for other in ends:
                        if other is None or other.name == cell_name or not other.bel:
                            continue
                        match = BEL_NAME.match(other.bel)
                        if match and (other.name in owner_of or other.name.startswith("$PACKER")):
                            other_key = (int(match.group(1)), int(match.group(2)), match.group(3))
                            if other_key != key:
                                link.setdefault(key, set()).add(other_key)
                                link.setdefault(other_key, set()).add(key)

    # Atoms move together. A chain or RAM keeps its shape; any other slice
    # splits into halves, a LUT and the flip-flop it feeds staying together,
    # while a lone LUT and a lone flip-flop may take any half.
    atoms = []
    seen = set()
    for key in sorted(slices):
        if key in seen:
            continue
        group, stack = [], [key]
        seen.add(key)
        while stack:
            item = stack.pop()
            group.append(item)
            for other in link.get(item, ()):
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        if len(group) > 1 or any(ctx.cells[c].type == "TRELLIS_RAMW" or port_net(c, "FCI") or port_net(c, "FCO")
                                 for c, _ in slices[key]):
            # a flip-flop that takes its data through M leaves the shape
            x0, y0, _ = min(group, key=lambda k: (k[1], k[0], k[2]))
            cells = []
            for x, y, letter in group:
                for c, site in slices[(x, y, letter)]:
                    if site.startswith("FF") and port_net(c, "DI") is None:
                        atoms.append(("flop", (x, y), [(c, "FF")]))
                    else:
                        cells.append((c, x - x0, y - y0, letter, site))
            atoms.append(("shape", (x0, y0), cells))
            continue
        x, y, _ = key
        by_site = {site: c for c, site in slices[key]}
        for half in "01":
            lut, flop = by_site.get("K" + half), by_site.get("FF" + half)
            paired = flop is not None and port_net(flop, "DI") is not None
            if paired and lut is None:
                # fed by a LUT that stays, so the flip-flop stays too
                continue
            if paired:
                atoms.append(("pair", (x, y), [(lut, "K"), (flop, "FF")]))
                continue
            if lut is not None:
                atoms.append(("lut", (x, y), [(lut, "K")]))
            if flop is not None:
                atoms.append(("flop", (x, y), [(flop, "FF")]))

    def unit_of(atom):
        votes = [owner_of[cell[0]] for cell in atom[2] if cell[0] in owner_of]
        return max(set(votes), key=votes.count) if votes else None

    # free every movable cell; a constant driver that feeds no shell
    # flip-flop stays
    atoms_of = {name: [] for name in SHELL}
    for atom in atoms:
        unit = unit_of(atom)
        if unit is None:
            continue
        atoms_of[unit].append(atom)
        for cell in atom[2]:
            ctx.unbindBel(ctx.cells[cell[0]].bel)

    # Pair lone flip-flops of one clock, reset and enable, so that a pair
    # fills both flip-flops of a slice. An even spread of a full box otherwise
    # leaves too few slices whose control set fits a lone flip-flop.
    if BISECT:
        for name in SHELL:
            if name in RANK_UNITS:
                continue
            kept, lone = [], {}
            for atom in atoms_of[name]:
                if atom[0] == "flop":
                    lone.setdefault(control_set(atom[2][0][0]), []).append(atom)
                else:
                    kept.append(atom)
            for group in lone.values():
                group.sort(key=lambda atom: (atom[1][1], atom[1][0]))
                for index in range(0, len(group) - 1, 2):
                    kept.append(("flops", group[index][1], group[index][2] + group[index + 1][2]))
                if len(group) % 2:
                    kept.append(group[-1])
            atoms_of[name] = kept

    # LUTs and flip-flops in use per tile, the packer's own cells excluded
    in_use = {}
    for bel in slice_bels:
        if ctx.checkBelAvail(bel):
            continue
        match = BEL_NAME.match(bel)
        count = in_use.setdefault((int(match.group(1)), int(match.group(2))), [0, 0])
        if match.group(4).startswith(("K", "FF")):
            count[0 if match.group(4).startswith("K") else 1] += 1

    def try_bind(pairs, capped):
        # bind (cell, bel) pairs, keep them if every tile stays legal and,
        # when capped, no tile holds more than TILE_CAP LUTs or flip-flops
        adding = {}
        for _, bel in pairs:
            match = BEL_NAME.match(bel)
            if match is None:
                return False
            count = adding.setdefault((int(match.group(1)), int(match.group(2))), [0, 0])
            if match.group(4).startswith("K"):
                count[0] += 1
            elif match.group(4).startswith("FF"):
                count[1] += 1
        if capped:
            for tile, count in adding.items():
                used = in_use.get(tile, [0, 0])
                if used[0] + count[0] > TILE_CAP or used[1] + count[1] > TILE_CAP:
                    return False
        bound = []
        for cell_name, bel in pairs:
            if bel not in slice_bels or not ctx.checkBelAvail(bel):
                for _, placed in bound:
                    ctx.unbindBel(placed)
                return False
            ctx.bindBel(bel, ctx.cells[cell_name], STRENGTH_USER)
            bound.append((cell_name, bel))
        if all(ctx.isBelLocationValid(bel, False) for _, bel in bound):
            for tile, count in adding.items():
                used = in_use.setdefault(tile, [0, 0])
                used[0] += count[0]
                used[1] += count[1]
            return True
        for _, bel in bound:
            ctx.unbindBel(bel)
        return False

    def choices(atom, x, y, allowed):
        kind, origin, cells = atom
        if kind == "shape":
            # a chain must end inside the box too
            if allowed is not None and any((x + dx, y + dy) not in allowed for _, dx, dy, _, _ in cells):
                return
            yield [(c, f"X{x + dx}/Y{y + dy}/SLICE{letter}.{site}") for c, dx, dy, letter, site in cells]
            return
        if kind == "flops":
            for letter in LETTERS:
                yield [(c, f"X{x}/Y{y}/SLICE{letter}.FF{half}") for (c, _), half in zip(cells, "01")]
            return
        for letter in LETTERS:
            for half in "01":
                yield [(c, f"X{x}/Y{y}/SLICE{letter}.{site}{half}") for c, site in cells]

    order = {"shape": 0, "pair": 1, "lut": 2, "flops": 3, "flop": 3}
    outside = {name: 0 for name in SHELL}
    total = {name: 0 for name in SHELL}
    all_tiles = sorted({tile for tiles in tiles_of.values() for tile in tiles}
                       | {(x, y) for x, y, _ in slices})
    for name in SHELL:
        unit_atoms = atoms_of[name]
        if not unit_atoms:
            continue
        # Map each coordinate by its rank, so that the unit fills its box
        # evenly whatever the density of its unconstrained placement.
        bx = [x for x, _ in tiles_of[name]]
        by = [y for _, y in tiles_of[name]]
        rank_x = rank_map([atom[1][0] for atom in unit_atoms], min(bx), max(bx))
        rank_y = rank_map([atom[1][1] for atom in unit_atoms], min(by), max(by))

        # give each kept module its own part of the box, so that a small
        # module is not spread over the whole box by the rank map
        module_of = {id(atom): "all" for atom in unit_atoms}
        if MODULE_AREAS:
            sizes = {}
            for atom in unit_atoms:
                keys = [module_key(cell[0]) for cell in atom[2] if not cell[0].startswith("$")]
                key = max(set(keys), key=keys.count) if keys else "rest"
                module_of[id(atom)] = key
                sizes[key] = sizes.get(key, 0) + len(atom[2])
            joined = {}
            for key, size in sizes.items():
                parent = INSTANCE_SPLIT.split(key)[0]
                if size >= SMALL_MODULE:
                    joined[key] = key
                elif parent != key and sizes.get(parent, 0) >= SMALL_MODULE:
                    joined[key] = parent
                else:
                    joined[key] = "rest"
            for atom in unit_atoms:
                module_of[id(atom)] = joined[module_of[id(atom)]]
        members = {}
        for atom in unit_atoms:
            members.setdefault(module_of[id(atom)], []).append(atom)
        demand = []
        for key, atoms in members.items():
            luts = sum(1 for atom in atoms for cell in atom[2] if cell[-1].startswith(("K", "RAMW")))
            flops = sum(1 for atom in atoms for cell in atom[2] if cell[-1].startswith("FF"))
            centre = (sum(rank_x[atom[1][0]] for atom in atoms) / len(atoms),
                      sum(rank_y[atom[1][1]] for atom in atoms) / len(atoms))
            demand.append((key, max(luts, flops, 1), centre))
        areas = split_area(sorted(tiles_of[name]), demand)
        targets = {}
        for key, atoms in members.items():
            ax = [x for x, _ in areas[key]]
            ay = [y for _, y in areas[key]]
            if BISECT and name not in RANK_UNITS:
                targets.update(bisect_map(atoms, areas[key]))
                continue
            module_x = place_map([atom[1][0] for atom in atoms], min(ax), max(ax))
            module_y = place_map([atom[1][1] for atom in atoms], min(ay), max(ay))
            for atom in atoms:
                targets[id(atom)] = (module_x[atom[1][0]], module_y[atom[1][1]])
        if MODULE_AREAS:
            print(f"shell_pack: {name:8s} " + ", ".join(f"{key} {len(areas[key])} tiles"
                                                        for key, _, _ in sorted(demand)))

        def target(atom):
            return targets[id(atom)]

        # Place a lone flip-flop whose clock, reset and enable few others
        # share (a synchronizer, say) before the box fills, because a tile
        # takes only a few such sets.
        set_of = {id(atom): control_set(atom[2][0][0]) for atom in unit_atoms if atom[0] in ("flop", "flops")}
        share = {}
        for atom in unit_atoms:
            if id(atom) in set_of:
                share[set_of[id(atom)]] = share.get(set_of[id(atom)], 0) + len(atom[2])

        def rank(atom):
            if BISECT and name not in RANK_UNITS and id(atom) in set_of and share[set_of[id(atom)]] <= RARE_SET:
                return 0.5
            return order[atom[0]]

        unit_atoms.sort(key=lambda atom: (rank(atom), -len(atom[2]), target(atom)[1], target(atom)[0]))
        inside_tiles = sorted(tiles_of[name])
        queue = list(unit_atoms)
        while queue:
            atom = queue.pop(0)
            tx, ty = target(atom)
            placed = False
            own = areas[module_of[id(atom)]]
            passes = ((own, tiles_of[name], True), (inside_tiles, tiles_of[name], True),
                      (inside_tiles, tiles_of[name], False), (all_tiles, None, True), (all_tiles, None, False))
            # a pair that finds no slice inside goes on as two lone flip-flops
            if atom[0] == "flops":
                passes = passes[:3]
            else:
                total[name] += len(atom[2])
            for tiles, allowed, capped in passes:
                if allowed is None and capped:
                    outside[name] += len(atom[2])
                    if outside[name] <= 20:
                        print(f"shell_pack: {name} has no site inside for {atom[2][0][0]}")
                for x, y in sorted(tiles, key=lambda t: abs(t[0] - tx) + abs(t[1] - ty)):
                    for pairs in choices(atom, x, y, allowed):
                        if try_bind(pairs, capped):
                            placed = True
                            break
                    if placed:
                        break
                if placed:
                    break
            if atom[0] == "flops" and not placed:
                for cell in atom[2]:
                    single = ("flop", atom[1], [cell])
                    targets[id(single)] = (tx, ty)
                    module_of[id(single)] = module_of[id(atom)]
                    queue.append(single)
                continue
            if atom[0] == "flops":
                total[name] += len(atom[2])
            if not placed:
                fail(f"no site for {atom[2][0][0]} of {name}")

    for name in SHELL:
        share = 100.0 * (total[name] - outside[name]) / max(1, total[name])
        print(f"shell_pack: {name:8s} {total[name]:5d} cells, {outside[name]:4d} outside its box, "
              f"{share:.1f} % inside")


main()
