#!/usr/bin/env python3
"""Turn the shell placement into a lock file for one variant's netlist."""

import argparse
import json
import re
import sys

sys.path.insert(0, "flow")

from floorplan import ENGINE_PREFIX, GLOBAL_PREFIXES  # noqa: E402
from members import FIXED_TYPES  # noqa: E402

PACKER_PREFIXES = ("$nextpnr", "$PACKER")


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    names = {}
    for net_name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, net_name)
    ends = {}
    for cell_name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    ends.setdefault(bit, []).append((cell_name, port))
    return top["cells"], names, ends


def signature(cell_name, cells, names, ends, depth=3):
    # A packer cell's number differs between netlists, so it is known by the
    # nets on its ports; a net the packer named is known by what it joins.
    parts = []
    for port, bits in sorted(cells[cell_name]["connections"].items()):
        for bit in bits:
            if not isinstance(bit, int):
                continue
            net = names.get(bit, "")
            if net and not net.startswith("$nextpnr"):
                # a constant's net keeps its name in every netlist
                parts.append(f"{port}={net}")
            elif len(ends.get(bit, [])) > 16:
                parts.append(f"{port}=[{len(ends[bit])} ends]")
            elif depth > 0:
                others = []
                for other, other_port in ends.get(bit, []):
                    if other == cell_name:
                        continue
                    if other.startswith(PACKER_PREFIXES):
                        others.append(f"({signature(other, cells, names, ends, depth - 1)}).{other_port}")
                    else:
                        others.append(f"{other}.{other_port}")
                parts.append(f"{port}=[{';'.join(sorted(others))}]")
            else:
                parts.append(f"{port}=?")
    return cells[cell_name]["type"] + "{" + ",".join(parts) + "}"


def flop_beside(lut_site):
    # the flip-flop site of a LUT's slice half (K0 and FF0, K1 and FF1)
    match = re.match(r"(X\d+/Y\d+/SLICE[A-D])\.K([01])$", lut_site)
    return f"{match.group(1)}.FF{match.group(2)}" if match else None


def control_set(cell):
    nets = tuple(tuple(cell["connections"].get(port, ())) for port in ("CLK", "CE", "LSR"))
    params = tuple(cell.get("parameters", {}).get(name) for name in ("CLKMUX", "CEMUX", "LSRMUX", "SRMODE", "GSR"))
    return nets, params


def shell_cells(cells):
    for cell_name, cell in cells.items():
        if cell["type"] in FIXED_TYPES or cell_name.startswith(GLOBAL_PREFIXES):
            continue
        if cell_name.startswith(ENGINE_PREFIX):
            continue
        yield cell_name, cell


def is_carry(cell):
    return cell.get("parameters", {}).get("MODE") == "CCU2"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="the shell placement, nextpnr --write JSON")
    parser.add_argument("packed", help="the variant's netlist after nextpnr --pack-only --write")
    parser.add_argument("lock", help="lock file to write")
    args = parser.parse_args()

    placed, placed_names, placed_ends = load(args.placed)
    packed, packed_names, packed_ends = load(args.packed)

    # where the shell placement put every shell cell
    site_of = {}
    by_signature = {}
    ambiguous = set()
    for cell_name, cell in shell_cells(placed):
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            sys.exit(f"shell_lock: {cell_name} has no site in the shell placement")
        if cell_name.startswith(PACKER_PREFIXES):
            key = signature(cell_name, placed, placed_names, placed_ends)
            if ENGINE_PREFIX in key:
                continue
            if key in by_signature:
                ambiguous.add(key)
            by_signature[key] = bel
        else:
            site_of[cell_name] = bel

    # the variant's cells that take those sites
    lock = {}
    unmatched = []
    for cell_name, cell in shell_cells(packed):
        if cell_name.startswith(PACKER_PREFIXES):
            key = signature(cell_name, packed, packed_names, packed_ends)
            if ENGINE_PREFIX in key:
                continue
            bel = by_signature.get(key) if key not in ambiguous else None
        else:
            bel = site_of.get(cell_name)
        if bel is None:
            unmatched.append(cell_name)
        else:
            lock[cell_name] = bel

    # A flip-flop fed through its data input shares a slice half with the
    # LUT that feeds it, so the two are locked together or not at all. One
    # that the variant's packer paired with a constant driver, or with an
    # engine LUT, is placed beside it near its shell site instead.
    drivers = {}
    for cell_name, cell in packed.items():
        for bit in cell["connections"].get("F", []):
            drivers[bit] = cell_name
    data_lut = {}
    for cell_name, cell in packed.items():
        bits = cell["connections"].get("DI", [])
        if cell["type"] == "TRELLIS_FF" and bits and isinstance(bits[0], int) and bits[0] in drivers:
            data_lut[cell_name] = drivers[bits[0]]
    near = []
    for cell_name, driver in data_lut.items():
        if (cell_name in lock) == (driver in lock):
            continue
        if driver in lock and is_carry(packed[driver]):
            sys.exit(f"shell_lock: {cell_name} is fed through DI by the carry cell {driver}, "
                     f"which cannot leave its chain to be placed beside it")
        site = lock.pop(cell_name, None) or lock.pop(driver, None)
        near.append({"flop": cell_name, "lut": driver, "site": site})

    # The packer pairs a LUT with the first flip-flop of its fanout that it
    # meets, and the netlists list cells in different orders, so the shell
    # placement may have paired the LUT with another flip-flop of the same
    # control set. The flip-flop fed through DI then swaps sites with the one
    # beside the LUT, which takes its data through M.
    cell_at = {site: cell_name for cell_name, site in lock.items()}
    swapped = moved = 0
    for cell_name, driver in list(data_lut.items()):
        if cell_name not in lock or driver not in lock:
            continue
        partner_site = flop_beside(lock[driver])
        if partner_site == lock[cell_name]:
            continue
        partner = cell_at.get(partner_site)
        if partner is None:
            del cell_at[lock[cell_name]]
            lock[cell_name] = partner_site
            cell_at[partner_site] = cell_name
            moved += 1
            continue
        if "M" not in packed[partner]["connections"] \
                or control_set(packed[partner]) != control_set(packed[cell_name]):
            if is_carry(packed[driver]):
                sys.exit(f"shell_lock: {cell_name} is fed through DI by the carry cell {driver} on "
                         f"{lock[driver]} and cannot take the site beside it")
            # neither can move, so the pair is placed together near the LUT
            print(f"shell_lock: {cell_name} is fed through DI by {driver} on {lock[driver]} "
                  f"and cannot take the site beside it, so both are placed near it")
            site = lock.pop(driver)
            del cell_at[lock.pop(cell_name)], cell_at[site]
            near.append({"flop": cell_name, "lut": driver, "site": site})
            continue
        lock[partner], lock[cell_name] = lock[cell_name], partner_site
        cell_at[lock[partner]], cell_at[partner_site] = partner, cell_name
        swapped += 1
    print(f"shell_lock: {swapped} flip-flops swapped onto the slice half of the LUT that feeds them, "
          f"{moved} moved to the free one")

    # check every locked data input that only its own slice half can feed
    apart = [cell_name for cell_name, driver in data_lut.items()
             if cell_name in lock and driver in lock and flop_beside(lock[driver]) != lock[cell_name]]
    for cell_name in apart[:10]:
        print(f"shell_lock: {cell_name} is locked apart from the LUT on its DI")
    if apart:
        sys.exit(f"shell_lock: {len(apart)} flip-flops locked apart from the LUT on their DI")

    sites = list(lock.values())
    if len(set(sites)) != len(sites):
        sys.exit("shell_lock: two cells share a site")
    named_missing = [name for name in site_of if name not in packed]
    print(f"shell_lock: {len(near)} flip-flops placed beside their LUT near their shell site")
    print(f"shell_lock: {len(lock)} cells locked, {len(unmatched)} shell cells unmatched, "
          f"{len(ambiguous)} ambiguous packer signatures, {len(named_missing)} placed cells not in the netlist")
    for cell_name in unmatched[:20]:
        print(f"shell_lock: unmatched {cell_name}")
    for cell_name in named_missing[:20]:
        print(f"shell_lock: not in the netlist {cell_name}")
    with open(args.lock, "w") as handle:
        json.dump({"cells": lock, "unmatched": unmatched, "near": near}, handle, indent=0, sort_keys=True)
    if named_missing or len(unmatched) > 0.01 * max(len(lock), 1):
        sys.exit("shell_lock: the variant's shell differs from the shell placement's")


if __name__ == "__main__":
    main()
