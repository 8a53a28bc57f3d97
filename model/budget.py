#!/usr/bin/env python3
# Engine and memory budget

import argparse
import functools
import itertools
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hcnn
from hcnn.datagram import PAYLOAD, wire_bytes
from hcnn.memory import BURST, WEIGHT_BASE, WEIGHT_END
from hcnn.network import BLOCK_HEADER, CONV1, PAIR, RECORD_BYTES

ENGINE_HZ = 90e6
FRAME_PERIOD = 1 / 15
CAMERA_RATE = 30
RESULT_RATE = 15
DEVICE_BANDWIDTH = 140e6
WIRE_BITS_PER_S = 1e9
WAIT_LIMIT = 30e-3
DEADLINE = 100e-3
READER_SHARE = 3
TRAINING_HOLD = 70e-6
COPY_WORD_RATE = {"S": 2 * ENGINE_HZ, "F": 4 * ENGINE_HZ}
BLOCK = 10
WEIGHT_HALF = 512
RESERVE = 0.02

# Engine cycles of every pair sparse and dense in the full-size engine
# testbench (commit f79dcef, the odd pairs dense in one run and the even pairs
# in another). Where the two stages of a pair take turns instead of
# overlapping, the measured difference exceeds the budget's, and the budget
# takes it.
MEASURED_DENSE = {
    "S": {1: (463_442, 467_653), 2: (420_339, 448_137), 3: (483_125, 739_518), 4: (244_950, 377_123),
          5: (366_046, 688_646), 6: (211_164, 371_663), 7: (366_413, 689_959), 8: (366_332, 689_927),
          9: (366_413, 689_927), 10: (366_413, 689_983), 11: (366_332, 689_845), 12: (204_314, 366_883),
          13: (368_081, 691_537)},
    "F": {1: (472_395, 553_385), 2: (478_282, 505_952), 3: (423_716, 824_128), 4: (264_728, 422_074),
          5: (398_140, 765_787), 6: (232_803, 416_599), 7: (397_113, 767_841), 8: (397_113, 767_841),
          9: (397_113, 767_759), 10: (397_113, 767_759), 11: (397_113, 767_759), 12: (230_234, 415_677),
          13: (399_157, 770_687)},
}


def per_device(length, variant):
    return length / 2 if variant.striped else length


def write_rate(layer, variant):
    # an odd width ends its rows on one pixel, so the writer keeps one halfword a cycle
    if layer.out_w % 2:
        return 2 * ENGINE_HZ
    return COPY_WORD_RATE[variant.name]


def fetch_cycles(pixel_bytes, variant):
    # In F two words of a row go in one cycle when they fill one line buffer
    # word, that is when the first starts a dword and does not end its
    # ten-channel block. Pixels start on dwords, because C is a multiple of 4.
    if variant.pixels == 1:
        return pixel_bytes // 2
    cycles = 0
    for start in range(0, pixel_bytes, BLOCK):
        offset, words = start, min(BLOCK, pixel_bytes - start) // 2
        while words:
            taken = 2 if offset % 4 == 0 and words >= 2 else 1
            offset, words, cycles = offset + 2 * taken, words - taken, cycles + 1
    return cycles


def result_bytes(layers):
    tap = layers[hcnn.tap_index(layers)]
    last = layers[-1]
    return tap.out_w * tap.out_h * tap.out_c, last.out_w * last.out_h * last.out_c


def records_per_block(layer, dense=False):
    return (2 if dense else 1) * layer.groups


def block_image(layer, dense=False):
    return BLOCK_HEADER + RECORD_BYTES * records_per_block(layer, dense)


def weight_image(layer, dense=False):
    return depthwise_bytes(layer) + layer.blocks * block_image(layer, dense)


def cached(layer, dense=False):
    # The copy streams a layer whose blocks overfill one weight buffer half,
    # whatever its descriptor's cached flag says.
    slots = layer.blocks * (records_per_block(layer, dense) + 2)
    return layer.weights_cached and slots <= WEIGHT_HALF


def layer_budget(layer, variant, bandwidth, dense=False):
    columns = math.ceil(layer.out_w / variant.pixels)
    if dense and layer.kind != PAIR:
        raise ValueError("only a depthwise-pointwise pair can be dense")

    # compute stages
    channels = 3 if layer.kind == CONV1 else layer.in_c
    dw_cycles = columns * layer.out_h * variant.pixels * channels * 9 / variant.dw_multipliers
    pw_cycles = columns * layer.out_h * layer.blocks * records_per_block(layer, dense)

    # traffic on the busier device
    pixel_bytes = 4 if layer.kind == CONV1 else layer.in_c
    in_bytes = pixel_bytes * layer.in_w * layer.in_h
    out_bytes = layer.out_c * layer.out_w * layer.out_h
    maps = per_device(in_bytes + out_bytes, variant)
    image = weight_image(layer, dense)
    kept = cached(layer, dense)
    weights = image * (1 if kept else layer.bands)

    # the copy's own word paths; weight bursts move one halfword a cycle
    pixel_cycles = fetch_cycles(pixel_bytes, variant)
    read_path = (pixel_cycles * layer.in_w * layer.in_h + weights / 2) / ENGINE_HZ
    write_path = out_bytes / write_rate(layer, variant)

    dw_time = dw_cycles / ENGINE_HZ
    pw_time = pw_cycles / ENGINE_HZ
    mem_time = max((maps + weights) / bandwidth, read_path, write_path)

    # The pointwise array starts once the first band is full, and that band
    # cannot fill faster than its input rows and first weights arrive.
    first_rows = min(layer.in_h, layer.stride * layer.band + (1 if layer.stride == 1 else 0))
    first_weights = image if kept else depthwise_bytes(layer) + block_image(layer, dense)
    first_bytes = first_rows * layer.in_w * pixel_bytes + first_weights
    first_read = max(first_bytes / (bandwidth * (2 if variant.striped else 1)),
                     (pixel_cycles * first_rows * layer.in_w + first_weights / 2) / ENGINE_HZ)
    first_band = max(dw_time / layer.bands, first_read)

    fill = min(dw_time, pw_time) / layer.bands
    slowest = max(("depthwise", dw_time + fill), ("pointwise", max(pw_time + fill, first_band + pw_time)),
                  ("memory", mem_time + fill), key=lambda item: item[1])
    return {
        "dw_cycles": dw_cycles, "pw_cycles": pw_cycles, "dw": dw_time, "pw": pw_time,
        "maps": maps, "weights": weights, "memory": mem_time, "fill": fill,
        "read_path": read_path, "write_path": write_path, "first_band": first_band,
        "time": slowest[1], "bound": slowest[0], "image": image, "cached": kept,
    }


def depthwise_bytes(layer):
    return 0 if layer.kind == CONV1 else hcnn.network.depthwise_bytes(layer)


@functools.lru_cache(maxsize=None)
def reference(name):
    variant = hcnn.VARIANTS[name]
    layers = hcnn.reference_network(name)
    tap, final = result_bytes(layers)
    frame_bytes = 4 * variant.input_size[0] * variant.input_size[1]

    # bandwidth left by camera writes and result reads
    camera = per_device(frame_bytes, variant) * CAMERA_RATE
    results = per_device(tap + final, variant) * RESULT_RATE
    bandwidth = DEVICE_BANDWIDTH - camera - results

    # every layer as sparse and, for the pairs, as dense
    sparse = tuple(layer_budget(layer, variant, bandwidth) for layer in layers)
    dense = tuple(layer_budget(layer, variant, bandwidth, True) if layer.kind == PAIR else None
                  for layer in layers)

    # take the measured cost of a dense pair where it exceeds the budget's
    for number, (sparse_cycles, dense_cycles) in MEASURED_DENSE[name].items():
        measured = sparse[number]["time"] + (dense_cycles - sparse_cycles) / ENGINE_HZ
        if measured > dense[number]["time"]:
            dense[number]["time"] = measured
            dense[number]["bound"] = "measured"

    # output time with every copy's results queued
    datagrams = [wire_bytes(min(PAYLOAD, size - offset))
                 for size in (tap, final) for offset in range(0, size, PAYLOAD)]
    wire = sum(datagrams) * 8 / WIRE_BITS_PER_S

    # round-robin leaves the output reader one burst in three on a busy device
    devices = 2 if variant.striped else 1
    reader = (tap + final) / (devices * DEVICE_BANDWIDTH / READER_SHARE)
    return {
        "variant": variant, "layers": layers, "sparse": sparse, "dense": dense,
        "camera": camera, "results": results, "bandwidth": bandwidth,
        "datagrams": len(datagrams), "wire": wire, "output": wire * variant.copies,
        "output_busy": max(wire, reader) * variant.copies,
    }


def dense_pairs(name):
    return [number for number, layer in enumerate(reference(name)["layers"]) if layer.kind == PAIR]


def check_dense(name, dense):
    chosen = set()
    for number in dense:
        if isinstance(number, bool) or not isinstance(number, int):
            raise ValueError(f"layer {number!r} is not a layer number")
        if number not in dense_pairs(name):
            raise ValueError(f"layer {number} of variant {name} is not a depthwise-pointwise pair")
        if number in chosen:
            raise ValueError(f"layer {number} is named twice")
        chosen.add(number)
    return tuple(sorted(chosen))


def variant_budget(name, dense=()):
    base = reference(name)
    variant, layers = base["variant"], base["layers"]
    dense = check_dense(name, dense)
    rows = [base["dense"][number] if number in dense else row for number, row in enumerate(base["sparse"])]

    # The copy's own camera paces its devices' read-capture trainings, and the
    # frame_done that starts a frame starts one of them, so a frame meets one
    # training at its start and one more per camera period. Each is charged
    # its whole hold, because conv1 waits out the first one entirely.
    layer_time = sum(row["time"] for row in rows)
    trainings = math.floor(layer_time * CAMERA_RATE) + 1
    training = trainings * TRAINING_HOLD

    # frame totals
    frame = layer_time + training
    dw_cycles = sum(row["dw_cycles"] for row in rows)
    pw_cycles = sum(row["pw_cycles"] for row in rows)
    multipliers = variant.dw_multipliers + variant.pw_multipliers
    busy = (dw_cycles * variant.dw_multipliers + pw_cycles * variant.pw_multipliers) / (
        multipliers * ENGINE_HZ * FRAME_PERIOD)

    # load of each device; in F the odd device carries the weights
    maps = sum(row["maps"] for row in rows) / FRAME_PERIOD
    weights = sum(row["weights"] for row in rows) / FRAME_PERIOD
    background = maps + base["camera"] + base["results"]
    if variant.striped:
        loads = {"even device": background, "odd device": background + weights}
    else:
        loads = {"each device": background + weights}

    # weight images at 128-byte boundaries from the start of the weight area
    weight_area = sum(BURST * math.ceil(row["image"] / BURST) for row in rows)

    # Judge the frame raised by RESERVE, which covers the most by which a
    # full-size engine run of the reference network exceeded this budget. A
    # copy starts its next frame only once its results are read, and with
    # aligned cameras every copy's results are queued together.
    latency_busy = WAIT_LIMIT + frame + base["output_busy"]
    limit = min(FRAME_PERIOD - base["output"], DEADLINE - WAIT_LIMIT - base["output_busy"]) / (1 + RESERVE)
    judged = frame * (1 + RESERVE)
    misses = []
    if judged + base["output"] > FRAME_PERIOD:
        misses.append(f"frame {frame * 1e3:.2f} ms, {judged * 1e3:.2f} ms with the reserve, and "
                      f"{base['output'] * 1e3:.2f} ms of queued results exceed the "
                      f"{FRAME_PERIOD * 1e3:.1f} ms period")
    if WAIT_LIMIT + judged + base["output_busy"] > DEADLINE:
        misses.append(f"latency {latency_busy * 1e3:.2f} ms, "
                      f"{(WAIT_LIMIT + judged + base['output_busy']) * 1e3:.2f} ms with the reserve, "
                      f"exceeds the {DEADLINE * 1e3:.0f} ms deadline")
    if weight_area > WEIGHT_END - WEIGHT_BASE:
        misses.append(f"weights of {weight_area:,} bytes overfill the {WEIGHT_END - WEIGHT_BASE:,}-byte area")
    for device, load in loads.items():
        if load > DEVICE_BANDWIDTH:
            misses.append(f"{device} load {load / 1e6:.1f} MB/s exceeds {DEVICE_BANDWIDTH / 1e6:.0f} MB/s")
    return {
        "variant": variant, "layers": layers, "rows": rows, "dense": dense, "frame": frame,
        "layer_time": layer_time, "trainings": trainings, "training": training,
        "dw": dw_cycles / ENGINE_HZ, "pw": pw_cycles / ENGINE_HZ,
        "memory": sum(row["memory"] for row in rows),
        "busy": busy, "multipliers": multipliers * variant.copies,
        "camera": base["camera"], "results": base["results"], "bandwidth": base["bandwidth"],
        "maps": maps, "weights": weights, "loads": loads, "weight_area": weight_area,
        "datagrams": base["datagrams"], "wire": base["wire"], "output": base["output"],
        "latency": WAIT_LIMIT + frame + base["output"],
        "output_busy": base["output_busy"], "latency_busy": latency_busy,
        "limit": limit, "margin": limit - frame, "misses": misses, "fits": not misses,
        "wait_limit": max(0.0, min(WAIT_LIMIT, DEADLINE - judged - base["output_busy"])),
    }


def dense_budget(name, dense):
    """Frame time, latency, device loads and weight area with the given pairs dense."""
    budget = variant_budget(name, dense)
    return {key: budget[key] for key in ("dense", "frame", "latency_busy", "limit", "margin", "loads",
                                         "weights", "weight_area", "misses", "fits")}


def largest_dense_sets(name):
    """The sets of dense pairs that fit and that no further pair can join, largest first."""
    pairs = dense_pairs(name)
    found = []
    for size in range(len(pairs), -1, -1):
        for chosen in itertools.combinations(pairs, size):
            if any(set(chosen) <= set(bigger) for bigger in found):
                continue
            if variant_budget(name, chosen)["fits"]:
                found.append(chosen)
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def layer_name(number):
    return "conv1" if number == 0 else f"pair {number}"


def layer_table(budgets):
    short = {"depthwise": "dw", "pointwise": "pw", "memory": "mem"}
    rows = []
    for number in range(len(budgets[0]["rows"])):
        layers = [budget["layers"][number] for budget in budgets]
        row = [layer_name(number), " / ".join(str(layer.band) for layer in layers),
               "yes" if layers[0].weights_cached else "no"]
        for budget in budgets:
            entry = budget["rows"][number]
            row += [f"{entry[key] * 1e3:.2f}" for key in ("dw", "pw", "memory", "time")]
        row.append(" / ".join(short[budget["rows"][number]["bound"]] for budget in budgets))
        rows.append(row)
    header = ["Layer", "G", "Cached"]
    for budget in budgets:
        name = budget["variant"].name
        header += [f"{name} dw", f"{name} pw", f"{name} mem", f"{name} layer"]
    return table(header + ["Bound"], rows)


def summary_table(budgets):
    def each(label, key, scale=1e3, form="{:.1f} ms"):
        return [label] + [form.format(budget[key] * scale) for budget in budgets]
    rows = [
        each("Depthwise unit alone", "dw"),
        each("Pointwise array alone", "pw"),
        each("Memory alone (busier device or copy path)", "memory"),
        each("Layers as above", "layer_time", form="{:.2f} ms"),
        ["Read-capture trainings, 70 µs each"] + [
            f"{budget['trainings']}, {budget['training'] * 1e3:.2f} ms" for budget in budgets],
        each("Frame", "frame", form="{:.2f} ms"),
        ["Share of the 66.7 ms frame period"] + [f"{budget['frame'] / FRAME_PERIOD * 100:.0f} %" for budget in budgets],
        ["Multipliers, all copies"] + [str(budget["multipliers"]) for budget in budgets],
        ["Multipliers busy in aggregate"] + [f"{budget['busy'] * 100:.0f} %" for budget in budgets],
        ["Pointwise array busy"] + [f"{budget['pw'] / FRAME_PERIOD * 100:.0f} %" for budget in budgets],
        each("One frame's results on the wire", "wire", form="{:.2f} ms"),
        each("Every copy's results queued", "output", form="{:.2f} ms"),
        each("Worst latency", "latency"),
        each("Results queued, reads one burst in three", "output_busy", form="{:.2f} ms"),
        each("Worst latency, reads one burst in three", "latency_busy"),
    ]
    return table(["Budget"] + [budget["variant"].name for budget in budgets], rows)


def traffic_table(budgets):
    columns = []
    for budget in budgets:
        variant = budget["variant"]
        if variant.striped:
            columns.append((f"{variant.name} (even device)", budget, 0.0))
            columns.append((f"{variant.name} (odd device)", budget, budget["weights"]))
        else:
            columns.append((variant.name, budget, budget["weights"]))

    def rate(value):
        return f"{value / 1e6:.1f} MB/s"
    rows = [
        ["Feature maps"] + [rate(budget["maps"]) for _, budget, _ in columns],
        ["Weights"] + [rate(weights) for _, _, weights in columns],
        ["Camera writes"] + [rate(budget["camera"]) for _, budget, _ in columns],
        ["Result reads"] + [rate(budget["results"]) for _, budget, _ in columns],
    ]
    totals = [budget["maps"] + weights + budget["camera"] + budget["results"]
              for _, budget, weights in columns]
    rows.append(["Total"] + [f"{rate(total)} ({total / DEVICE_BANDWIDTH * 100:.0f} %)" for total in totals])
    return table(["Per device"] + [label for label, _, _ in columns], rows)


def pair_list(text):
    if text.strip().lower() in ("", "none"):
        return ()
    try:
        return tuple(int(item) for item in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a comma-separated list of pair numbers")


def set_name(dense):
    return ", ".join(str(number) for number in dense) if dense else "none"


def dense_cost_table(names):
    rows = []
    for number in dense_pairs(names[0]):
        row = [layer_name(number)]
        for name in names:
            base = reference(name)
            sparse, dense = base["sparse"][number], base["dense"][number]
            row += [f"{dense['pw_cycles']:,.0f}", f"{dense['time'] * 1e3:.2f}",
                    f"{(dense['time'] - sparse['time']) * 1e3:.2f}"]
        rows.append(row)
    header = ["Layer"]
    for name in names:
        header += [f"{name} pw cycles", f"{name} layer", f"{name} added"]
    return table(header, rows)


def dense_weight_table(names):
    rows = []
    for number in dense_pairs(names[0]):
        layer = reference(names[0])["layers"][number]
        row = [layer_name(number), f"{weight_image(layer):,}", f"{weight_image(layer, True):,}",
               "yes" if reference(names[0])["dense"][number]["cached"] else "no"]
        for name in names:
            base = reference(name)
            extra = base["dense"][number]["weights"] - base["sparse"][number]["weights"]
            row.append(f"{extra / FRAME_PERIOD / 1e6:.2f}")
        rows.append(row)
    header = ["Layer", "Sparse image", "Dense image", "Dense cached"]
    header += [f"{name} reads added" for name in names]
    return table(header, rows)


def closest_stream(name):
    """The streamed dense pair whose block load comes closest to its use in the shortest band."""
    base = reference(name)
    variant, closest = base["variant"], None
    for number in dense_pairs(name):
        if base["dense"][number]["cached"]:
            continue
        layer = base["layers"][number]
        load = block_image(layer, True) / base["bandwidth"] * ENGINE_HZ
        shortest = min(layer.band, layer.out_h - (layer.bands - 1) * layer.band)
        use = shortest * math.ceil(layer.out_w / variant.pixels) * records_per_block(layer, True)
        if closest is None or use / load < closest[2] / closest[1]:
            closest = (number, load, use)
    return closest


def dense_limit_table(names):
    budgets = [variant_budget(name) for name in names]
    largest = [largest_dense_sets(name) for name in names]

    # heaviest device load and weight area over every set that fits
    heaviest, area = [], []
    for name, sets in zip(names, largest):
        fitting = [variant_budget(name, dense) for dense in sets]
        heaviest.append(max(max(budget["loads"].values()) for budget in fitting))
        area.append(max(budget["weight_area"] for budget in fitting))
    rows = [
        ["Frame of the sparse network"] + [f"{budget['frame'] * 1e3:.2f} ms" for budget in budgets],
        ["Frame limit from the period"] + [
            f"{(FRAME_PERIOD - budget['output']) / (1 + RESERVE) * 1e3:.2f} ms" for budget in budgets],
        ["Frame limit from the deadline"] + [
            f"{(DEADLINE - WAIT_LIMIT - budget['output_busy']) / (1 + RESERVE) * 1e3:.2f} ms"
            for budget in budgets],
        ["Time left for dense pairs"] + [f"{budget['margin'] * 1e3:.2f} ms" for budget in budgets],
        ["Most dense pairs in one set"] + [str(max(len(dense) for dense in sets)) for sets in largest],
        ["Sets that no pair can join"] + [str(len(sets)) for sets in largest],
        ["Heaviest device load in such a set"] + [
            f"{load / 1e6:.1f} MB/s ({load / DEVICE_BANDWIDTH * 100:.0f} %)" for load in heaviest],
        ["Largest weight area in such a set"] + [f"{size:,} B" for size in area],
        ["Streamed block closest to a stall"] + [
            "{}, {:,.0f} of {:,} cycles".format(layer_name(number), load, use)
            for number, load, use in (closest_stream(name) for name in names)],
    ]
    return table(["Dense budget"] + list(names), rows)


def dense_summary(budget):
    name = budget["variant"].name
    base = variant_budget(name)
    rows = [
        ["Dense pairs", set_name(budget["dense"])],
        ["Frame", f"{budget['frame'] * 1e3:.2f} ms"],
        ["Frame limit with the reserve", f"{budget['limit'] * 1e3:.2f} ms"],
        ["Time left", f"{budget['margin'] * 1e3:.2f} ms"],
        ["Worst latency, reads one burst in three", f"{budget['latency_busy'] * 1e3:.2f} ms"],
        ["WAIT_LIMIT while the set runs, at most", f"{budget['wait_limit'] * 1e3:.2f} ms"],
        ["Weight area used", f"{budget['weight_area']:,} of {WEIGHT_END - WEIGHT_BASE:,} bytes"],
        ["Weight reads added", f"{(budget['weights'] - base['weights']) / 1e6:.2f} MB/s"],
    ]
    for device, load in budget["loads"].items():
        rows.append([f"Load, {device}", f"{load / 1e6:.1f} MB/s ({load / DEVICE_BANDWIDTH * 100:.0f} %)"])
    return table([f"Variant {name}", ""], rows)


def main():
    parser = argparse.ArgumentParser(description="Print the engine budget as rst tables.")
    parser.add_argument("--check", action="store_true",
                        help="fail when a variant misses the frame period or the latency limit")
    parser.add_argument("--variant", choices=("S", "F"), help="one variant only (default both)")
    parser.add_argument("--dense", type=pair_list, metavar="PAIRS",
                        help="judge a set of dense pairs, for example 7,13; fails when it does not fit")
    parser.add_argument("--dense-tables", action="store_true",
                        help="print the dense cost and limit tables")
    parser.add_argument("--dense-sets", action="store_true",
                        help="list every set of dense pairs that fits and that no pair can join")
    args = parser.parse_args()
    names = [args.variant] if args.variant else ["S", "F"]

    # dense mode
    if args.dense is not None:
        failed = False
        for name in names:
            print(f"judging variant {name} with pairs {set_name(args.dense)} dense", file=sys.stderr)
            try:
                budget = variant_budget(name, args.dense)
            except ValueError as error:
                print(f"FAIL: {error}", file=sys.stderr)
                sys.exit(1)
            print(dense_summary(budget))
            print()
            for miss in budget["misses"]:
                print(f"FAIL: variant {name}: {miss}", file=sys.stderr)
            failed = failed or not budget["fits"]
        if not failed:
            print(f"PASS: the set fits variant{'s' if len(names) > 1 else ''} {' and '.join(names)}",
                  file=sys.stderr)
        sys.exit(1 if failed else 0)
    if args.dense_tables:
        print("computing the dense tables", file=sys.stderr)
        print(dense_cost_table(names))
        print()
        print(dense_weight_table(names))
        print()
        print(dense_limit_table(names))
        return
    if args.dense_sets:
        for name in names:
            print(f"searching the sets of variant {name}", file=sys.stderr)
            for dense in largest_dense_sets(name):
                budget = variant_budget(name, dense)
                print(f"{name}  {set_name(dense):24}  frame {budget['frame'] * 1e3:6.2f} ms  "
                      f"left {budget['margin'] * 1e3:5.2f} ms")
        return

    budgets = []
    for name in names:
        print(f"computing variant {name}", file=sys.stderr)
        budgets.append(variant_budget(name))

    for budget in budgets:
        print(f"variant {budget['variant'].name}: {budget['bandwidth'] / 1e6:.1f} MB/s left per device",
              file=sys.stderr)
    print(layer_table(budgets))
    print()
    print(summary_table(budgets))
    print()
    print(traffic_table(budgets))

    failed = False
    for budget in budgets:
        name = budget["variant"].name
        if budget["frame"] > FRAME_PERIOD:
            print(f"FAIL: variant {name} frame {budget['frame'] * 1e3:.1f} ms exceeds the period",
                  file=sys.stderr)
            failed = True
        if budget["latency_busy"] > DEADLINE:
            print(f"FAIL: variant {name} latency {budget['latency_busy'] * 1e3:.1f} ms exceeds 100 ms",
                  file=sys.stderr)
            failed = True
    if args.check and failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
