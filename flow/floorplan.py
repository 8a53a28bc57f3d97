# Floorplan: the shell's region boxes and the engine regions
#
# Tile rectangles (x0, y0, x1, y1), inclusive. The die is 126 by 95 tiles and
# the clock spine lies between columns 64 and 69. DSP rows are 10, 34 and 58,
# and EBR rows 22, 46, 70 and 82. The HyperRAM and camera pins lie on the left
# and right edges, the network's on the top edge, and SPI at the top left, so
# each camera and its memory take an edge band, the control unit the top left
# corner, the network the top right, and the scheduler with the clk_mem
# configuration copy the top middle, where it is as close to every camera as
# it can be. The engine copies take the rest of their quadrant (S) or half (F).
#
# Logic rectangles stop short of the hard-block rows, and each region has
# one-row rectangles over exactly the multipliers and block RAMs it needs, so
# the engines keep every other hard block. Cameras 1 and 3 take their
# multipliers from row 34, because S's lower copies need every multiplier of
# row 58. A region's first rectangle is a logic rectangle.

SHELL = {
    "control": {
        "prefixes": ["registers.", "spi.", "window.", "descriptors.", "reset.", "memory_reset.",
                     "clocks.", "ctl_mem_at_ctl", "ctl_eng_at_ctl", "ctl_eth_at_ctl",
                     "ctl_reset_sync", "sched_running_ctl",
                     "run_", "irq_n", "crossing_open_raw", "spi_miso$", "host_irq_n$", "capture_state_ctl"],
        "boxes": [(1, 1, 37, 9), (26, 11, 37, 21), (35, 10, 35, 10), (31, 22, 35, 22)],
    },
    "hub": {
        "prefixes": ["scheduler.", "mem_config.", "eng_config.", "ctl_mem_at_mem",
                     "ctl_eng_at_eng", "eng_reset_sync", "mem_reset_sync.", "time_reset_sync.", "engine_idle_eng",
                     "window_up", "memory_status_sync", "engine_status_sync", "pacer."]
                    + [f"engine_cross[{k}].interface_cross." for k in range(4)],
        "boxes": [(38, 1, 69, 9), (38, 11, 69, 16)],
    },
    "network": {
        "prefixes": ["network.", "eth_config.", "eth_reset_sync", "ctl_eth_at_eth", "network_up",
                     "mdio$"],
        "boxes": [(70, 1, 125, 9), (70, 11, 125, 11), (90, 12, 99, 16), (91, 22, 93, 22)],
    },
}
CAMERA_BOXES = {
    0: [(1, 23, 26, 33), (1, 11, 25, 21), (1, 35, 26, 45), (1, 10, 13, 10), (1, 22, 13, 22)],
    1: [(1, 59, 20, 69), (1, 47, 20, 57), (1, 71, 19, 81), (1, 83, 19, 93), (1, 34, 13, 34), (1, 70, 13, 70)],
    2: [(99, 23, 125, 33), (102, 12, 125, 21), (98, 35, 125, 45), (110, 10, 119, 10), (111, 22, 120, 22)],
    3: [(106, 59, 125, 69), (106, 47, 125, 57), (107, 71, 125, 81), (107, 83, 125, 93), (110, 34, 119, 34),
        (111, 70, 120, 70)],
}
for _k in range(4):
    SHELL[f"camera{_k}"] = {
        "prefixes": [f"camera[{_k}].", f"memory[{_k}].", f"engine_cross[{_k}].",
                     f"event_cross[{_k}].", f"capture_cross[{_k}].", f"memory_request[{_k}]"],
        "boxes": CAMERA_BOXES[_k],
    }

ENGINE_PREFIX = "variant.engine."

# The engines of both variants are kept out of the shell's boxes, whose free
# LUT sites the full-device run fills (flow/fillers.py).
ENGINE_KEEP_OUT = {"S": True, "F": True}

# Engine regions: a rectangle less the shell's boxes. S's copies split the
# die at row 57, where the four quadrants hold about as many logic sites
# outside the boxes (10,384 to 11,616) and each has the 24 multipliers and 42
# block RAMs of a copy.
UPPER_LEFT = (0, 0, 63, 57)
LOWER_LEFT = (0, 58, 63, 94)
UPPER_RIGHT = (64, 0, 125, 57)
LOWER_RIGHT = (64, 58, 125, 94)

ENGINE = {
    "S": {
        "engine0": {"prefixes": ["variant.engine.g_copy[0]."], "areas": [UPPER_LEFT]},
        "engine1": {"prefixes": ["variant.engine.g_copy[1]."], "areas": [LOWER_LEFT]},
        "engine2": {"prefixes": ["variant.engine.g_copy[2]."], "areas": [UPPER_RIGHT]},
        "engine3": {"prefixes": ["variant.engine.g_copy[3]."], "areas": [LOWER_RIGHT]},
    },
    "F": {
        "engine0": {"prefixes": ["variant.engine.g_copy[0]."], "areas": [UPPER_LEFT, LOWER_LEFT]},
        "engine1": {"prefixes": ["variant.engine.g_copy[1]."], "areas": [UPPER_RIGHT, LOWER_RIGHT]},
    },
}

# cells of no unit: global buffers, constant drivers and placement fillers
FILLER_PREFIX = "$filler$"
GLOBAL_PREFIXES = ("$gbuf$", "$PACKER_", FILLER_PREFIX)


def in_boxes(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def shell_region_at(x, y, shell=SHELL):
    for name, region in shell.items():
        if in_boxes(region["boxes"], x, y):
            return name
    return None


def region_at(variant, x, y, shell=SHELL):
    name = shell_region_at(x, y, shell)
    if name:
        return name
    for name, region in ENGINE[variant].items():
        if in_boxes(region["areas"], x, y):
            return name
    return None


def region_of_cell(variant, cell_name):
    if cell_name.startswith(ENGINE_PREFIX):
        for name, region in ENGINE.get(variant, {}).items():
            if any(cell_name.startswith(prefix) for prefix in region["prefixes"]):
                return name
        return "engine"
    for name, region in SHELL.items():
        if any(cell_name.startswith(prefix) for prefix in region["prefixes"]):
            return name
    return None


def overlaps(shell=SHELL):
    # every pair of boxes of different regions that share a tile
    found = []
    items = [(name, box) for name, region in shell.items() for box in region["boxes"]]
    for i, (name_a, (ax0, ay0, ax1, ay1)) in enumerate(items):
        for name_b, (bx0, by0, bx1, by1) in items[i + 1:]:
            if name_a != name_b and ax0 <= bx1 and bx0 <= ax1 and ay0 <= by1 and by0 <= ay1:
                found.append((name_a, name_b))
    return found
