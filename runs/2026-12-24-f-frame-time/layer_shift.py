#!/usr/bin/env python3
# Layer shifts against the runs before the training

import argparse
import re
import sys

# Mean cycles a layer of the aligned full-size runs on commit 9b6fc47, every
# copy and every frame but the last (full-size top-level runs, third set).
BEFORE = {
    "S": [354_741, 463_153, 394_898, 482_506, 233_001, 365_765, 208_745, 366_124, 366_162, 365_961,
          366_146, 365_873, 202_581, 367_360],
    "F": [406_453, 452_354, 449_212, 423_548, 252_741, 397_444, 230_507, 396_728, 396_229, 396_727,
          396_735, 396_538, 228_269, 398_331],
}
CAMERA_PERIOD_US = 1e6 / 30

DONE = re.compile(r"\[\s*([\d.]+) us\] engine copy (\d+): frame done after (\d+) cycles \(([\d.]+) ms\)")
LAYER = re.compile(r"engine copy (\d+) frame (\d+) layer (\d+): (\d+) cycles")
VARIANT = re.compile(r"\[\s*[\d.]+ us\] variant (\w), case")


def read_log(path):
    done, layers, variant = {}, {}, None
    with open(path) as handle:
        for line in handle:
            match = VARIANT.match(line)
            if match:
                variant = match[1]
            match = DONE.match(line)
            if match:
                done.setdefault(int(match[2]), []).append((float(match[1]), int(match[3]), float(match[4])))
            match = LAYER.match(line)
            if match:
                layers.setdefault((int(match[1]), int(match[2])), []).append(int(match[4]))
    return variant, done, layers


def main():
    parser = argparse.ArgumentParser(description="Compare each copy frame's layers with the runs before the training.")
    parser.add_argument("variant", choices=("S", "F"))
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--before", metavar="LOG",
                        help="take the layers from the same copy and frame of this log instead")
    args = parser.parse_args()

    # layers to compare with, per copy and frame when a log gives them
    reference = {}
    if args.before:
        print(f"reading {args.before}", file=sys.stderr)
        try:
            variant, _, reference = read_log(args.before)
        except OSError as error:
            sys.exit(f"FAIL: {error}")
        if variant != args.variant:
            sys.exit(f"FAIL: {args.before} is a run of variant {variant}, not {args.variant}")

    print("log, copy, frame, start us, cycles, conv1 shift, layer at one period, its shift, other layers' shift")
    for path in args.logs:
        print(f"reading {path}", file=sys.stderr)
        try:
            variant, done, layers = read_log(path)
        except OSError as error:
            sys.exit(f"FAIL: {error}")
        if variant != args.variant:
            sys.exit(f"FAIL: {path} is a run of variant {variant}, not {args.variant}")
        if not layers:
            sys.exit(f"FAIL: {path} has no layer lines")
        for (copy, frame), cycles in sorted(layers.items()):
            if args.before:
                if (copy, frame) not in reference:
                    continue
                before = reference[(copy, frame)]
            else:
                before = BEFORE[args.variant]
            if len(cycles) != len(before):
                sys.exit(f"FAIL: {path} copy {copy} frame {frame} has {len(cycles)} layers, not {len(before)}")
            # The testbench's clk_eng period is a whole number of ps, a
            # little over 1 / 90 MHz, so take the frame's own rate.
            end_us, frame_cycles, frame_ms = done[copy][frame]
            start_us = end_us - 1e3 * frame_ms
            period_cycles = CAMERA_PERIOD_US * frame_cycles / (1e3 * frame_ms)

            # find the layer running one camera period after the start
            reached, second = 0, None
            for number, count in enumerate(cycles):
                if reached <= period_cycles < reached + count:
                    second = number
                reached += count

            shift = [now - then for now, then in zip(cycles, before)]
            rest = sum(shift) - shift[0] - shift[second]
            print(f"{path.split('/')[-1]}, {copy}, {frame}, {start_us:.3f}, {frame_cycles}, {shift[0]}, "
                  f"{second}, {shift[second]}, {rest}")


if __name__ == "__main__":
    main()
