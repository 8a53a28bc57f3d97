#!/usr/bin/env python3
"""Shell comparison cases derived from netlist.json and placed.json."""

import argparse
import copy
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
CREATOR = "written by tests/cases/shell_compare/make_cases.py from {}"


def load(name):
    with open(os.path.join(HERE, name)) as handle:
        return json.load(handle)


def write(out, name, design, source):
    design["creator"] = CREATOR.format(source)
    with open(os.path.join(out, name), "w") as handle:
        json.dump(design, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"make_cases: wrote {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE, help="folder for the derived cases")
    out = parser.parse_args().out

    netlist = load("netlist.json")
    placed = load("placed.json")
    scheduler_name = "scheduler$hcnn_top.scheduler"

    # Build the equal copy. It differs only where the comparison must not
    # look: source lines, a blackbox's cell name, the engine region's inside,
    # cell order, net numbering and a scope cell.
    same = copy.deepcopy(netlist)
    same_top = same["modules"]["hcnn_top"]
    same_top["cells"]["network.led_TRELLIS_FF_Q"]["attributes"]["src"] = "rtl/top/hcnn_top.sv:8.9"
    same_top["cells"]["$scopeinfo$hcnn_top.sv:3$12"] = {
        "hide_name": 1, "type": "$scopeinfo", "parameters": {"TYPE": "module"},
        "attributes": {"hdlname": "scheduler"}, "port_directions": {}, "connections": {}}
    delay = same["modules"]["$__ABC9_DELAY"]["cells"]
    delay["$specify$555071"] = delay.pop("$specify$553571")
    engine = same["modules"]["engine_region$hcnn_top.variant.engine"]
    engine["cells"]["g_copy[0].copy.done_TRELLIS_FF_Q"]["parameters"]["REGSET"] = "SET"
    scheduler = same["modules"][scheduler_name]
    scheduler["cells"] = dict(reversed(list(scheduler["cells"].items())))
    renumber = {bit: bit + 10 for bit in range(2, 7)}
    for port in scheduler["ports"].values():
        port["bits"] = [renumber[bit] for bit in port["bits"]]
    for net in scheduler["netnames"].values():
        net["bits"] = [renumber[bit] for bit in net["bits"]]
    for cell in scheduler["cells"].values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [renumber.get(bit, bit) for bit in bits]
    write(out, "netlist_same.json", same, "netlist.json")

    # change one shell LUT's function
    changed = copy.deepcopy(netlist)
    changed["modules"][scheduler_name]["cells"]["start_LUT4_Z"]["parameters"]["INIT"] = "1001100110011001"
    write(out, "netlist_init.json", changed, "netlist.json")

    # take one LUT input from another net
    changed = copy.deepcopy(netlist)
    changed["modules"]["hcnn_top"]["cells"]["camera[0].up_LUT4_Z"]["connections"]["B"] = [3]
    write(out, "netlist_connection.json", changed, "netlist.json")

    # Build the equal placement: another packer number, the engine cell
    # moved and another bel strength.
    same = copy.deepcopy(placed)
    cells = same["modules"]["top"]["cells"]
    cells["$nextpnr_CCU2C_9$CCU2_COMB0"] = cells.pop("$nextpnr_CCU2C_7$CCU2_COMB0")
    nets = same["modules"]["top"]["netnames"]
    nets["$nextpnr_CCU2C_9$FCO"] = nets.pop("$nextpnr_CCU2C_7$FCO")
    cells["variant.engine.g_copy[0].copy.done_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X61/Y40/SLICEB.FF1"
    cells["scheduler.hold_TRELLIS_FF_Q"]["attributes"]["BEL_STRENGTH"] = "00000000000000000000000000000101"
    write(out, "placed_same.json", same, "placed.json")

    # move one named shell cell
    moved = copy.deepcopy(placed)
    moved["modules"]["top"]["cells"]["scheduler.hold_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X40/Y6/SLICEB.FF0"
    write(out, "placed_moved.json", moved, "placed.json")

    # move the packer cell
    moved = copy.deepcopy(placed)
    moved["modules"]["top"]["cells"]["$nextpnr_CCU2C_7$CCU2_COMB0"]["attributes"]["NEXTPNR_BEL"] = "X42/Y5/SLICEA.K0"
    write(out, "placed_packer_moved.json", moved, "placed.json")

    # leave one shell cell unplaced
    unplaced = copy.deepcopy(placed)
    del unplaced["modules"]["top"]["cells"]["scheduler.start_LUT4_Z"]["attributes"]["NEXTPNR_BEL"]
    write(out, "placed_unplaced.json", unplaced, "placed.json")

    # Write lock files as flow/shell_lock.py does. The equal one numbers its
    # packer cell differently.
    cells = placed["modules"]["top"]["cells"]
    lock = {name: cell["attributes"]["NEXTPNR_BEL"] for name, cell in cells.items()
            if not name.startswith("variant.engine.")}
    write(out, "lock.json", {"cells": lock, "unmatched": [], "near": []}, "placed.json")
    same = dict(lock)
    same["$nextpnr_CCU2C_12$CCU2_COMB0"] = same.pop("$nextpnr_CCU2C_7$CCU2_COMB0")
    write(out, "lock_same.json", {"cells": same, "unmatched": [], "near": []}, "placed.json")

    # leave one flip-flop to the placer beside its LUT
    near = dict(lock)
    del near["scheduler.start_TRELLIS_FF_Q"]
    write(out, "lock_near.json", {"cells": near, "unmatched": [], "near": [
        {"flop": "scheduler.start_TRELLIS_FF_Q", "lut": "$PACKER_GND", "site": "X40/Y5/SLICEA.FF0"}]}, "placed.json")

    # move one locked cell
    moved = dict(lock)
    moved["scheduler.start_LUT4_Z"] = "X40/Y5/SLICEC.K0"
    write(out, "lock_moved.json", {"cells": moved, "unmatched": [], "near": []}, "placed.json")

if __name__ == "__main__":
    main()
