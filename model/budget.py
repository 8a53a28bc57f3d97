#!/usr/bin/env python3
# Engine and memory budget

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hcnn
from hcnn.datagram import PAYLOAD, wire_bytes
from hcnn.network import CONV1

ENGINE_HZ = 90e6
FRAME_PERIOD = 1 / 15
CAMERA_RATE = 30
RESULT_RATE = 15
DEVICE_BANDWIDTH = 140e6
WIRE_BITS_PER_S = 1e9
WAIT_LIMIT = 30e-3
DEADLINE = 100e-3
READER_SHARE = 3
COPY_WORD_RATE = {"S": 2 * ENGINE_HZ, "F": 4 * ENGINE_HZ}
BLOCK = 10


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


def layer_budget(layer, variant, bandwidth):
    columns = math.ceil(layer.out_w / variant.pixels)

    # compute stages
    channels = 3 if layer.kind == CONV1 else layer.in_c
    dw_cycles = columns * layer.out_h * variant.pixels * channels * 9 / variant.dw_multipliers
    pw_cycles = columns * layer.out_h * layer.blocks * layer.groups

    # traffic on the busier device
    pixel_bytes = 4 if layer.kind == CONV1 else layer.in_c
    in_bytes = pixel_bytes * layer.in_w * layer.in_h
    out_bytes = layer.out_c * layer.out_w * layer.out_h
    maps = per_device(in_bytes + out_bytes, variant)
    image = hcnn.weight_bytes(layer)
    weights = image * (1 if layer.weights_cached else layer.bands)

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
    first_weights = image if layer.weights_cached else depthwise_bytes(layer) + hcnn.block_bytes(layer)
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
        "time": slowest[1], "bound": slowest[0],
    }


def depthwise_bytes(layer):
    return 0 if layer.kind == CONV1 else hcnn.network.depthwise_bytes(layer)


def variant_budget(name):
    variant = hcnn.VARIANTS[name]
    layers = hcnn.reference_network(name)
    tap, final = result_bytes(layers)
    frame_bytes = 4 * variant.input_size[0] * variant.input_size[1]

    # bandwidth left by camera writes and result reads
    camera = per_device(frame_bytes, variant) * CAMERA_RATE
    results = per_device(tap + final, variant) * RESULT_RATE
    bandwidth = DEVICE_BANDWIDTH - camera - results
    rows = [layer_budget(layer, variant, bandwidth) for layer in layers]

    # frame totals
    frame = sum(row["time"] for row in rows)
    dw_cycles = sum(row["dw_cycles"] for row in rows)
    pw_cycles = sum(row["pw_cycles"] for row in rows)
    multipliers = variant.dw_multipliers + variant.pw_multipliers
    busy = (dw_cycles * variant.dw_multipliers + pw_cycles * variant.pw_multipliers) / (
        multipliers * ENGINE_HZ * FRAME_PERIOD)

    # output time with every copy's results queued
    datagrams = [wire_bytes(min(PAYLOAD, size - offset))
                 for size in (tap, final) for offset in range(0, size, PAYLOAD)]
    wire = sum(datagrams) * 8 / WIRE_BITS_PER_S
    output = wire * variant.copies

    # round-robin leaves the output reader one burst in three on a busy device
    devices = 2 if variant.striped else 1
    reader = (tap + final) / (devices * DEVICE_BANDWIDTH / READER_SHARE)
    output_busy = max(wire, reader) * variant.copies
    return {
        "variant": variant, "layers": layers, "rows": rows, "frame": frame,
        "dw": dw_cycles / ENGINE_HZ, "pw": pw_cycles / ENGINE_HZ,
        "memory": sum(row["memory"] for row in rows),
        "busy": busy, "multipliers": multipliers * variant.copies,
        "camera": camera, "results": results, "bandwidth": bandwidth,
        "maps": sum(row["maps"] for row in rows) / FRAME_PERIOD,
        "weights": sum(row["weights"] for row in rows) / FRAME_PERIOD,
        "datagrams": len(datagrams), "wire": wire, "output": output,
        "latency": WAIT_LIMIT + frame + output,
        "output_busy": output_busy, "latency_busy": WAIT_LIMIT + frame + output_busy,
    }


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
        each("Frame, per layer as above", "frame"),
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


def main():
    parser = argparse.ArgumentParser(description="Print the engine budget as rst tables.")
    parser.add_argument("--check", action="store_true",
                        help="fail when a variant misses the frame period or the latency limit")
    args = parser.parse_args()

    budgets = []
    for name in "SF":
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
