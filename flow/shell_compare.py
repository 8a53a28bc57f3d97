#!/usr/bin/env python3
"""Shell of two netlists, cell by cell."""

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from floorplan import ENGINE_PREFIX, region_of_cell  # noqa: E402
from shell_lock import PACKER_PREFIXES, signature  # noqa: E402

ENGINE_INSTANCE = ENGINE_PREFIX.rstrip(".")
CONSTANTS = ("0", "1", "x", "z")

# Cells that carry no logic, and attributes that say where a cell came from
# or where the placer put it rather than what it does.
SKIPPED_TYPES = {"$scopeinfo"}
SKIPPED_ATTRIBUTES = {"src", "cell_src", "module_src", "hdlname", "scopename", "module_not_derived",
                      "force_downto", "BEL_STRENGTH"}
SKIPPED_ATTRIBUTE_PREFIXES = ("NEXTPNR_",)


class BadInput(Exception):
    pass


def log(text):
    print(f"shell_compare: {text}", flush=True)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise BadInput(f"{path}: {error.strerror}")
    except ValueError as error:
        raise BadInput(f"{path}: not JSON ({error})")


def top_module(design, path):
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise BadInput(f"{path}: no modules")
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) == 1:
        return modules, tops[0]
    if not tops and len(modules) == 1:
        return modules, next(iter(modules))
    raise BadInput(f"{path}: expected one top module, found {len(tops)}")


class Nets:
    # net bits joined across the hierarchy, where a constant takes over its net

    def __init__(self):
        self.parent = {}
        self.count = 0

    def new(self):
        self.count += 1
        self.parent[self.count] = self.count
        return self.count

    def find(self, bit):
        root = bit
        while root not in CONSTANTS and self.parent[root] != root:
            root = self.parent[root]
        while bit not in CONSTANTS and bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first in CONSTANTS:
            first, second = second, first
        if first in CONSTANTS:
            raise BadInput(f"constants {first} and {second} are joined")
        self.parent[first] = second


def flatten(modules, top, path):
    # Leaf cells by hierarchical name, as nextpnr names them after
    # flattening. The engine region stays one cell, so that a net it drives
    # is known by the region's port.
    nets = Nets()
    cells = {}
    names = {}

    def is_leaf(type_name):
        module = modules.get(type_name)
        return module is None or int(str(module.get("attributes", {}).get("blackbox", "0")), 2) != 0

    def walk(module_name, prefix, outer):
        module = modules[module_name]
        local = {}

        def bit_of(bit):
            if isinstance(bit, str):
                if bit not in CONSTANTS:
                    raise BadInput(f"{path}: {module_name} has a bit {bit!r}")
                return bit
            if bit not in local:
                local[bit] = nets.new()
            return local[bit]

        # tie each port bit to the net outside
        for port, info in module.get("ports", {}).items():
            for inner, bit in zip(info["bits"], outer.get(port, [])):
                if not isinstance(inner, int):
                    nets.join(bit, bit_of(inner))
                elif inner in local:
                    nets.join(local[inner], bit)
                else:
                    local[inner] = bit
        for port, info in module.get("ports", {}).items():
            for bit in info["bits"]:
                bit_of(bit)

        # name every bit
        for net_name, info in module.get("netnames", {}).items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    label = prefix + net_name + (f"[{index}]" if len(info["bits"]) > 1 else "")
                    names.setdefault(bit_of(bit), []).append(label)

        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] in SKIPPED_TYPES:
                continue
            connections = {port: [bit_of(bit) for bit in bits] for port, bits in cell["connections"].items()}
            full_name = prefix + cell_name
            if is_leaf(cell["type"]) or full_name == ENGINE_INSTANCE:
                cells[full_name] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                                    "attributes": cell.get("attributes", {}), "connections": connections,
                                    "directions": cell.get("port_directions", {}),
                                    "unit": module_name.split("$")[0]}
            else:
                walk(cell["type"], prefix + cell_name + ".", connections)

    # drive the top level's ports from outside
    top_ports = {}
    for port, info in modules[top].get("ports", {}).items():
        top_ports[port] = {"bits": [nets.new() if isinstance(bit, int) else bit for bit in info["bits"]]}
    walk(top, "", {port: info["bits"] for port, info in top_ports.items()})
    return cells, names, nets, top_ports


def net_keys(cells, names, nets, ports):
    # Key every net by what drives it: a cell's output, a top-level input,
    # a constant, or for an undriven net its plainest name.
    driver = {}
    for cell_name, cell in sorted(cells.items()):
        for port, bits in cell["connections"].items():
            direction = cell["directions"].get(port)
            if direction not in ("output", "inout"):
                continue
            for index, bit in enumerate(bits):
                bit = nets.find(bit)
                if bit in CONSTANTS:
                    continue
                key = f"{cell_name}/{port}" + (f"[{index}]" if len(bits) > 1 else "")
                if direction == "output" or bit not in driver:
                    driver[bit] = key
    for port, info in ports.items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                bit = nets.find(bit)
                if bit not in driver and bit not in CONSTANTS:
                    driver[bit] = f"port:{port}" + (f"[{index}]" if len(info["bits"]) > 1 else "")
    plain = {}
    for bit, labels in names.items():
        root = nets.find(bit)
        if root in CONSTANTS:
            continue
        for label in labels:
            best = plain.get(root)
            if best is None or (label.count("$"), len(label), label) < (best.count("$"), len(best), best):
                plain[root] = label

    def key_of(bit):
        bit = nets.find(bit)
        if bit in CONSTANTS:
            return bit
        if bit in driver:
            return driver[bit]
        return "undriven:" + plain.get(bit, f"#{bit}")

    return key_of


def function_of(cell):
    attributes = {name: value for name, value in cell["attributes"].items()
                  if name not in SKIPPED_ATTRIBUTES and not name.startswith(SKIPPED_ATTRIBUTE_PREFIXES)}
    return dict(cell["parameters"]), attributes


def load_netlist(path):
    log(f"reading {path}")
    design = read_json(path)
    modules, top = top_module(design, path)
    cells, names, nets, ports = flatten(modules, top, path)
    key_of = net_keys(cells, names, nets, ports)

    # keep the shell's cells, each with its function and its nets
    shell = {}
    for cell_name, cell in cells.items():
        if cell_name == ENGINE_INSTANCE or region_of_cell("shell", cell_name) == "engine":
            continue
        parameters, attributes = function_of(cell)
        connections = {port: [key_of(bit) for bit in bits] for port, bits in cell["connections"].items()}
        shell[cell_name] = {"type": cell["type"], "parameters": parameters, "attributes": attributes,
                            "connections": connections, "unit": cell["unit"]}
    if not shell:
        raise BadInput(f"{path}: no shell cells")
    engine = len(cells) - len(shell)
    log(f"{path}: {top}, {len(cells)} leaf cells, {len(shell)} in the shell, {engine} in the engine region")
    return shell


def describe(values):
    return ",".join(values) if len(values) <= 4 else ",".join(values[:4]) + f",... ({len(values)} bits)"


def compare_cells(first, second):
    # list one cell's differences as (kind, text)
    found = []
    if first["type"] != second["type"]:
        return [("type", f"{first['type']} -> {second['type']}")]
    for kind in ("parameters", "attributes"):
        label = kind.rstrip("s")
        for name in sorted(set(first[kind]) | set(second[kind])):
            before, after = first[kind].get(name), second[kind].get(name)
            if before != after:
                found.append((label, f"{name} {before} -> {after}"))
    for port in sorted(set(first["connections"]) | set(second["connections"])):
        before, after = first["connections"].get(port), second["connections"].get(port)
        if before != after:
            found.append(("connection", f"{port} {describe(before or ['-'])} -> {describe(after or ['-'])}"))
    return found


def region_label(cell_name):
    if cell_name.startswith("packer cell "):
        return "packer"
    return region_of_cell("shell", cell_name) or "none"


def report(title, total, differences, types, units, examples):
    # differences: cell name -> [(kind, text)]
    by_kind = collections.Counter()
    by_region = collections.Counter()
    by_type = collections.Counter()
    by_unit = collections.Counter()
    for cell_name, found in differences.items():
        for kind in sorted({kind for kind, _ in found}):
            by_kind[kind] += 1
        by_region[region_label(cell_name)] += 1
        by_type[types.get(cell_name, "?")] += 1
        by_unit[units.get(cell_name, "?")] += 1
    log(f"{title}: {total} shell cells compared, {len(differences)} differ")
    groups = [("kind", by_kind), ("region", by_region), ("unit", by_unit), ("type", by_type)]
    for label, counter in groups if units else groups[:2]:
        for name, count in sorted(counter.items()):
            log(f"{title}: {count:7d} cells differ, {label} {name}")
    shown = collections.Counter()
    for cell_name in sorted(differences):
        for kind, text in differences[cell_name]:
            if shown[kind] < examples:
                shown[kind] += 1
                log(f"{title}: {kind}: {cell_name}: {text}")


def compare_netlists(first_path, second_path, examples, listing):
    first = load_netlist(first_path)
    second = load_netlist(second_path)
    log(f"comparing {len(first)} and {len(second)} shell cells")

    # count the cells of each region
    regions = collections.Counter(region_label(name) for name in set(first) | set(second))
    for name, count in sorted(regions.items()):
        log(f"region {name}: {count} cells")

    # compare cell by cell
    differences = {}
    for cell_name in sorted(set(first) | set(second)):
        if cell_name not in second:
            differences[cell_name] = [("only in first", first[cell_name]["type"])]
        elif cell_name not in first:
            differences[cell_name] = [("only in second", second[cell_name]["type"])]
        else:
            found = compare_cells(first[cell_name], second[cell_name])
            if found:
                differences[cell_name] = found
    types = {name: (first.get(name) or second[name])["type"] for name in set(first) | set(second)}
    units = {name: (first.get(name) or second[name])["unit"] for name in set(first) | set(second)}
    report("netlist", len(types), differences, types, units, examples)

    # Tell a renamed cell from a different mapping: a unit whose cells were
    # only renamed keeps its count of every type.
    sizes = collections.Counter()
    for which, cells in ((0, first), (1, second)):
        for cell in cells.values():
            sizes[(cell["unit"], cell["type"], which)] += 1
    for unit, cell_type in sorted({(unit, cell_type) for unit, cell_type, _ in sizes}):
        before, after = sizes[(unit, cell_type, 0)], sizes[(unit, cell_type, 1)]
        if before != after:
            log(f"netlist: unit {unit} has {before} {cell_type} cells in the first and {after} in the second")

    if listing:
        with open(listing, "w") as handle:
            for cell_name in sorted(types):
                kinds = sorted({kind for kind, _ in differences.get(cell_name, [])}) or ["same"]
                handle.write(f"{cell_name}\t{region_label(cell_name)}\t{types[cell_name]}\t{','.join(kinds)}\n")
        log(f"every shell cell listed in {listing}")
    return len(differences)


def load_sites(path):
    # Sites of the shell's cells: a placed netlist (nextpnr --write) or a
    # lock file. A packer cell's name holds a counter, so it is known by its
    # signature as in the shell lock.
    log(f"reading sites of {path}")
    design = read_json(path)
    named, packed = {}, collections.defaultdict(list)
    if isinstance(design, dict) and isinstance(design.get("cells"), dict) and "modules" not in design:
        # A lock names packer cells by the variant's own counter, so only
        # the set of their sites is compared.
        for cell_name, site in design["cells"].items():
            if cell_name.startswith(PACKER_PREFIXES):
                packed["(the lock's packer cells)"].append(site)
            elif not cell_name.startswith(ENGINE_PREFIX):
                named[cell_name] = site
        for entry in design.get("near", []):
            for cell_name in (entry["flop"], entry["lut"]):
                if not cell_name.startswith(PACKER_PREFIXES + (ENGINE_PREFIX,)):
                    named[cell_name] = f"placed near {entry['site']}"
        for cell_name in design.get("unmatched", []):
            named[cell_name] = "unmatched"
    else:
        modules, top = top_module(design, path)
        cells = modules[top].get("cells", {})
        net_names = {}
        for net_name, net in modules[top].get("netnames", {}).items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    net_names.setdefault(bit, net_name)
        ends = {}
        for cell_name, cell in cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, int):
                        ends.setdefault(bit, []).append((cell_name, port))
        for cell_name, cell in cells.items():
            site = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if cell_name.startswith(ENGINE_PREFIX) or cell["type"] in SKIPPED_TYPES:
                continue
            if cell_name.startswith(PACKER_PREFIXES):
                key = signature(cell_name, cells, net_names, ends)
                if ENGINE_PREFIX not in key:
                    packed[key].append(site or "unplaced")
            else:
                named[cell_name] = site or "unplaced"
    if not named and not packed:
        raise BadInput(f"{path}: no shell cells")
    unplaced = sum(site == "unplaced" for site in named.values())
    unplaced += sum(site == "unplaced" for sites in packed.values() for site in sites)
    if unplaced:
        raise BadInput(f"{path}: {unplaced} shell cells have no site")
    log(f"{path}: {len(named)} named and {sum(map(len, packed.values()))} packer shell cells, every one placed")
    return named, packed


def compare_sites(first_path, second_path, examples):
    first_named, first_packed = load_sites(first_path)
    second_named, second_packed = load_sites(second_path)

    # match named cells by name
    differences = {}
    for cell_name in sorted(set(first_named) | set(second_named)):
        before, after = first_named.get(cell_name), second_named.get(cell_name)
        if before is None:
            differences[cell_name] = [("only in second", after)]
        elif after is None:
            differences[cell_name] = [("only in first", before)]
        elif before != after:
            differences[cell_name] = [("site", f"{before} -> {after}")]

    # Packer cells with one signature are interchangeable, so their sites
    # are compared as sets.
    for key in sorted(set(first_packed) | set(second_packed)):
        before = sorted(first_packed.get(key, []))
        after = sorted(second_packed.get(key, []))
        if before != after:
            label = f"packer cell {key[:120]}"
            kind = "site" if len(before) == len(after) else "packer cell count"
            differences[label] = [(kind, f"{describe(before or ['-'])} -> {describe(after or ['-'])}")]
    total = len(set(first_named) | set(second_named))
    total += sum(max(len(first_packed.get(key, [])), len(second_packed.get(key, [])))
                 for key in set(first_packed) | set(second_packed))
    report("placement", total, differences, {}, {}, examples)
    return len(differences)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="netlist (Yosys or nextpnr JSON of the top design)")
    parser.add_argument("second", help="netlist to compare with the first")
    parser.add_argument("--placed", nargs=2, metavar=("FIRST", "SECOND"),
                        help="placed netlists (nextpnr --write) or lock files whose shell sites are compared")
    parser.add_argument("--examples", type=int, default=5, help="cells shown for each kind of difference")
    parser.add_argument("--list", dest="listing", help="file that gets every shell cell and its verdict")
    args = parser.parse_args()

    try:
        differing = compare_netlists(args.first, args.second, args.examples, args.listing)
        if args.placed:
            differing += compare_sites(args.placed[0], args.placed[1], args.examples)
    except BadInput as error:
        log(f"FAIL: {error}")
        return 2
    if differing:
        log(f"FAIL: {differing} shell cells or sites differ")
        return 1
    log("PASS: the shell's cells, their functions and connections" + (" and sites" if args.placed else "")
        + " are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
