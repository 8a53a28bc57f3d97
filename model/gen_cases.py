#!/usr/bin/env python3
# Test case generator

import argparse
import json
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import budget
import hcnn
from hcnn.datagram import PAYLOAD

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "model/gen_cases.py"
IMAGES = 3

# registers
CONTROL = 0x008
LAYERS = 0x01C
TAP_BASE = 0x030
TAP_LEN = 0x034
FINAL_BASE = 0x038
FINAL_LEN = 0x03C
CAMERA_BLOCK = 0x100
PHY_CTRL = 0x224
DESC_ADDR = 0x310
DESC_DATA = 0x314


def small_case(variant, out_size, channels, name, frame=(16, 12), blank=(32, 4), crop=((2, 1), (12, 10))):
    return {
        "variant": variant, "frame": frame, "blank": blank,
        "cameras": [0, 1, 2, 3] if variant == "S" else [0, 2],
        "crop_origin": crop[0], "crop_size": crop[1], "out_size": out_size,
        "network": {"layers": [(2, 20, False, True), (1, channels, True, False)], "tap": 0},
        "folder": os.path.join(ROOT, "tests", "cases", name),
    }


CASES = {
    "ci_s": {
        "variant": "S", "frame": (64, 48), "blank": (32, 4), "cameras": [0, 1, 2, 3],
        "crop_origin": (4, 3), "crop_size": (58, 41), "out_size": (30, 22),
        "network": {
            "layers": [(2, 16, False, True), (1, 44, True, False), (2, 36, False, True),
                       (1, 24, True, False)],
            "tap": 2, "bands": [4, 5, 4, 5], "cached": [1, 1, 0, 1],
        },
        "folder": os.path.join(ROOT, "tests", "cases", "ci_s"),
    },
    "ci_f": {
        "variant": "F", "frame": (64, 48), "blank": (32, 4), "cameras": [0, 2],
        "crop_origin": (2, 4), "crop_size": (62, 40), "out_size": (44, 24),
        "network": {
            "layers": [(2, 16, False, True), (1, 44, True, False), (2, 36, False, True),
                       (1, 24, True, False)],
            "tap": 2, "bands": [4, 5, 4, 5], "cached": [1, 1, 0, 1],
        },
        "folder": os.path.join(ROOT, "tests", "cases", "ci_f"),
    },
    # A 512-channel map feeds a dense pair of two blocks. Its 512 records
    # allow the cached flag, but the blocks take 2 x 258 slots, so the pair
    # must stream. The S map is 8 pixels wide, the most that the row limit
    # allows, and the F map 11 of 16. The pair's band of 4 rows is the most
    # that an S bank half holds, and its last band has 2.
    "ci_s_wide": {
        "variant": "S", "frame": (64, 48), "blank": (32, 4), "cameras": [0, 1, 2, 3],
        "crop_origin": (4, 3), "crop_size": (58, 41), "out_size": (30, 22),
        "network": {
            "layers": [(2, 16, False, True), (2, 512, True, True), (1, 20, True, False),
                       (1, 16, True, False)],
            "tap": 2, "bands": [4, 3, 4, 3], "cached": [1, 1, 1, 1],
        },
        "folder": os.path.join(ROOT, "tests", "cases", "ci_s_wide"),
    },
    "ci_f_wide": {
        "variant": "F", "frame": (64, 48), "blank": (32, 4), "cameras": [0, 2],
        "crop_origin": (2, 4), "crop_size": (62, 40), "out_size": (44, 24),
        "network": {
            "layers": [(2, 16, False, True), (2, 512, True, True), (1, 20, True, False),
                       (1, 16, True, False)],
            "tap": 2, "bands": [4, 3, 4, 3], "cached": [1, 1, 1, 1],
        },
        "folder": os.path.join(ROOT, "tests", "cases", "ci_f_wide"),
    },
    # Tiny networks of conv1 and one pair, whose final map's last block
    # holds an odd number of channels: 3 of 13 at 2 x 2 pixels, or 9 of 19
    # at 5 x 3 pixels, where every second row starts at an odd byte offset.
    "odd3_s": small_case("S", (4, 4), 13, "odd3_s"),
    "odd9_s": small_case("S", (10, 6), 19, "odd9_s"),
    "odd3_f": small_case("F", (4, 4), 13, "odd3_f"),
    "odd9_f": small_case("F", (10, 6), 19, "odd9_f"),
    # The crop starts at row 0, so that a first line lost at the frame start
    # changes the first output row.
    "row0_s": small_case("S", (12, 7), 24, "row0_s", frame=(32, 16), blank=(16, 4),
                         crop=((0, 0), (32, 16))),
    "row0_f": small_case("F", (12, 7), 24, "row0_f", frame=(32, 16), blank=(16, 4),
                         crop=((0, 0), (32, 16))),
    "full_s": {
        "variant": "S", "frame": (1280, 720), "blank": (2020, 30), "cameras": [0, 1, 2, 3],
        "crop_origin": (280, 0), "crop_size": (720, 720), "out_size": (224, 224),
        "network": None,
        "folder": os.path.join(ROOT, "build", "model", "cases", "full_s"),
    },
    "full_f": {
        "variant": "F", "frame": (1280, 720), "blank": (2020, 30), "cameras": [0, 2],
        "crop_origin": (10, 0), "crop_size": (1260, 720), "out_size": (448, 256),
        "network": None,
        "folder": os.path.join(ROOT, "build", "model", "cases", "full_f"),
    },
}


def progress(message):
    print(message, flush=True)


def command_line(name, seed, dense):
    line = f"{GENERATOR} --case {name} --seed {seed}"
    if dense:
        line += " --dense " + ",".join(str(number) for number in dense)
    return line


def header_line(name, seed, dense=()):
    return f"// generated by {command_line(name, seed, dense)}\n"


def camera_registers(case):
    (x0, y0), (width, height), (out_w, out_h) = case["crop_origin"], case["crop_size"], case["out_size"]
    step = (hcnn.step_for(width, out_w), hcnn.step_for(height, out_h))
    values = [x0 | y0 << 16, width | height << 16, out_w | out_h << 16, step[0], step[1]]
    return step, values


def hex_words(words):
    digits = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)
    words = np.asarray(words, dtype=np.uint16).reshape(-1)
    text = np.empty((words.size, 5), dtype=np.uint8)
    for position in range(4):
        text[:, position] = digits[(words >> (12 - 4 * position)) & 15]
    text[:, 4] = ord("\n")
    return text.tobytes()


def hex_bytes(data):
    lines = []
    for start in range(0, len(data), 32):
        lines.append(" ".join(f"{byte:02x}" for byte in data[start:start + 32]))
    return "\n".join(lines) + "\n"


def describe_layer(layer):
    fields = {key: int(value) for key, value in vars(layer.descriptor()).items()
              if value is not None}

    # leave the flag out of sparse layers, so sparse cases keep their old bytes
    if not layer.dense:
        del fields["dense"]

    for key in ("in_base", "out_base", "wt_base"):
        fields[key] = f"0x{fields[key]:06x}"
    fields.update(out_w=layer.out_w, out_h=layer.out_h, records=layer.records,
                  weight_bytes=hcnn.weight_bytes(layer))
    return fields


def host_lines(layers, registers):
    lines = []

    # release the PHY and set up cameras, results and addresses
    lines.append(f"reg {PHY_CTRL:03x} {0:08x}")
    for address, value in registers:
        lines.append(f"reg {address:03x} {value:08x}")

    # load descriptors
    lines.append(f"reg {DESC_ADDR:03x} {0:08x}")
    for layer in layers:
        data = hcnn.pack_descriptor(layer)
        for offset in range(0, len(data), 4):
            lines.append(f"reg {DESC_DATA:03x} {int.from_bytes(data[offset:offset + 4], 'little'):08x}")

    # write weights to every device
    for device in range(4):
        for layer in layers:
            image = hcnn.pack_weights(layer)
            for offset in range(0, len(image), hcnn.BURST):
                chunk = image[offset:offset + hcnn.BURST]
                lines.append(f"win {device:x} {layer.wt_base + offset:06x} {len(chunk):x} "
                             + " ".join(f"{byte:02x}" for byte in chunk))
    return lines


def default_folder(name, dense):
    folder = CASES[name]["folder"]
    if dense:
        folder += "_dense_" + "_".join(str(number) for number in dense)
    return folder


def generate(name, seed, folder, dense=()):
    case = CASES[name]
    variant = hcnn.VARIANTS[case["variant"]]
    started = time.time()
    os.makedirs(folder, exist_ok=True)
    progress(f"{name}: variant {variant.name}, seed {seed}, writing {folder}")
    header = header_line(name, seed, dense)

    # build the network
    sequence = np.random.SeedSequence(seed)
    network_seed, *camera_seeds = sequence.spawn(5)
    out_w, out_h = case["out_size"]
    shapes = None if case["network"] is None else dict(in_w=out_w, in_h=out_h, **case["network"])
    layers = hcnn.random_network(np.random.default_rng(network_seed), variant.name, shapes, dense)
    tap_layer = hcnn.tap_index(layers)
    tap_len = layers[tap_layer].out_w * layers[tap_layer].out_h * layers[tap_layer].out_c
    final_len = layers[-1].out_w * layers[-1].out_h * layers[-1].out_c
    progress(f"{name}: {len(layers)} layers, tap {tap_len} bytes, final map {final_len} bytes")
    if dense:
        progress(f"{name}: dense flag on layers {', '.join(str(number) for number in dense)}")

    # Judge a dense set of the full network as the host must. No set that
    # fits needs WAIT_LIMIT below its reset value of 30 ms, because the
    # budget's deadline limit already assumes the whole wait, so the host
    # script leaves it alone.
    limits = None
    if dense and case["network"] is None:
        judged = budget.variant_budget(variant.name, dense)
        if not judged["fits"]:
            sys.exit(f"{name}: dense set {', '.join(map(str, dense))} does not fit: "
                     + "; ".join(judged["misses"]))
        limits = {"frame_us": round(judged["frame"] * 1e6), "frame_limit_us": int(judged["limit"] * 1e6),
                  "wait_limit_us": int(judged["wait_limit"] * 1e6)}
        progress(f"{name}: budgeted frame {limits['frame_us']} us, limit {limits['frame_limit_us']} us, "
                 f"WAIT_LIMIT at most {limits['wait_limit_us']} us")

    # collect register writes
    step, camera_values = camera_registers(case)
    enable = sum(1 << camera for camera in case["cameras"])
    control = (enable << 4) | (2 if variant.striped else 0)
    registers = [(LAYERS, len(layers))]
    for camera in case["cameras"]:
        block = CAMERA_BLOCK + 0x20 * camera
        registers += [(block + 4 * number, value) for number, value in enumerate(camera_values)]
    registers += [(TAP_BASE, hcnn.TAP_BASE), (TAP_LEN, tap_len),
                  (FINAL_BASE, hcnn.FINAL_BASE), (FINAL_LEN, final_len)]
    net = hcnn.NetRegs()
    registers += net.register_writes()

    # write host set-up, run bit last
    lines = host_lines(layers, registers)
    lines.append(f"reg {CONTROL:03x} {control | 1:08x}")
    with open(os.path.join(folder, "host.txt"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(lines) + "\n")
    progress(f"{name}: host.txt has {len(lines)} operations")

    # run every camera image through the model
    width, height = case["frame"]
    records = []
    for camera in case["cameras"]:
        rng = np.random.default_rng(camera_seeds[camera])
        path = os.path.join(folder, f"cam{camera}.txt")
        with open(path, "wb") as handle:
            handle.write(header.encode())
            handle.write(f"{width} {height} {IMAGES}\n".encode())
            for image in range(IMAGES):
                frame = hcnn.synthetic_frame(rng, width, height)
                handle.write(hex_words(frame))
                img = hcnn.resample(frame, case["crop_origin"], case["crop_size"],
                                    case["out_size"], step)
                outputs = hcnn.run_network(img, layers)
                records.append((camera, image, 0, hcnn.to_layout(outputs[tap_layer])))
                records.append((camera, image, 1, hcnn.to_layout(outputs[-1])))
                progress(f"{name}: camera {camera} image {image} done")

    # write expected tensors
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write(header)
        for camera, image, tensor, data in records:
            handle.write(f"T {camera} {image} {tensor} {len(data)}\n")
            handle.write(hex_bytes(data))

    # describe the case
    description = {
        "generator": command_line(name, seed, dense),
        "variant": variant.name,
        "seed": seed,
        "camera": {
            "width": width, "height": height, "h_blank": case["blank"][0],
            "v_blank": case["blank"][1], "images": IMAGES, "enabled": case["cameras"],
            "crop_origin": list(case["crop_origin"]), "crop_size": list(case["crop_size"]),
            "out_size": list(case["out_size"]), "step": list(step),
        },
        "stripe": variant.striped,
        "tap_layer": tap_layer,
        "tensors": {
            "tap": {"bytes": tap_len, "datagrams": -(-tap_len // PAYLOAD)},
            "final": {"bytes": final_len, "datagrams": -(-final_len // PAYLOAD)},
        },
        "network": [describe_layer(layer) for layer in layers],
        "registers": [[f"0x{address:03x}", f"0x{value:08x}"] for address, value in registers]
                     + [[f"0x{CONTROL:03x}", f"0x{control | 1:08x}"]],
        "net": {"mac_dst": f"{net.mac_dst:012x}", "mac_src": f"{net.mac_src:012x}",
                "ip_src": f"{net.ip_src:08x}", "ip_dst": f"{net.ip_dst:08x}",
                "udp_src": net.udp_src, "udp_dst": net.udp_dst},
    }
    if limits:
        description["dense_budget"] = limits
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")

    # write the layer budget in clk_eng cycles: depthwise, pointwise, memory, layer
    bandwidth = budget.variant_budget(variant.name)["bandwidth"]
    with open(os.path.join(folder, "budget.txt"), "w") as handle:
        handle.write(header)
        for number, layer in enumerate(layers):
            entry = budget.layer_budget(layer, variant, bandwidth, layer.runs_dense)
            cycles = [round(entry[key] * budget.ENGINE_HZ) for key in ("dw", "pw", "memory", "time")]
            handle.write(f"{number} " + " ".join(str(value) for value in cycles) + "\n")
    progress(f"{name}: finished in {time.time() - started:.1f} s")


def layer_list(text):
    try:
        numbers = sorted(set(int(word) for word in text.split(",") if word.strip()))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a list of layer numbers")
    if not numbers:
        raise argparse.ArgumentTypeError("name at least one layer")
    return tuple(numbers)


def main():
    parser = argparse.ArgumentParser(description="Write test cases for the testbench.")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="case to write, may repeat (default ci_s and ci_f)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", help="folder to write into (only with a single case)")
    parser.add_argument("--dense", type=layer_list, default=(), metavar="LAYERS",
                        help="set the dense flag on these layers, pair k being layer k, for "
                             "example 1,3 (the default folder gets a _dense_1_3 suffix)")
    args = parser.parse_args()

    names = args.case or ["ci_s", "ci_f"]
    if args.out and len(names) != 1:
        parser.error("--out needs exactly one --case")
    for name in names:
        generate(name, args.seed, args.out or default_folder(name, args.dense), args.dense)


if __name__ == "__main__":
    main()
