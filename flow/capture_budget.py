#!/usr/bin/env python3
"""HyperRAM read-capture budget"""

import argparse
import sys

# byte time and the fitted part (assumed for 166 MHz parts)
BYTE_TIME = 5.0
TDSS = 0.45
TDSH = 0.45

# FPGA cells (Trellis, speed grade 8)
IDDR_SETUP = 0.305
IDDR_HOLD = 0.197

# static narrowing of the window, each side (assumed)
HALF_PERIOD_ERROR = 0.10
BOARD_SKEW = 0.10
PIN_MISMATCH = 0.05
DELAY_MISMATCH_SHARE = 0.05

# delay cells (assumed)
STEPS = (0.020, 0.025, 0.030)
LAST_CODE = 127
DELAY_TOLERANCE = 0.10

# training sweep
SWEEP_SPACING = 4
SWEEP_LAST = 124
MIN_RUN = 40

# dynamic terms, each side (assumed)
SLOW_DRIFT = 0.05
FAST_CHANGE = 0.15
JITTER = 0.20

DUTIES = (0.45, 0.50, 0.55)
PHASE_STEP = 0.001


def log(text=""):
    print(f"capture_budget: {text}" if text else "", flush=True)


def sweep_codes():
    return list(range(0, SWEEP_LAST + 1, SWEEP_SPACING))


def choose_setting(passes):
    """Apply the training rule to a pass map.

    passes[edge][i] tells whether sweep point i (code SWEEP_SPACING * i) read
    the pattern exactly on that edge, 0 rising and 1 falling. Returns
    (edge, code, run) for the longest run of passing points, or None when no
    run spans MIN_RUN codes.
    """
    codes = sweep_codes()
    best = None
    for edge in (0, 1):
        if len(passes[edge]) != len(codes):
            raise ValueError(f"edge {edge}: {len(passes[edge])} sweep points, expected {len(codes)}")
        start = None
        for index, ok in enumerate(list(passes[edge]) + [False]):
            if ok and start is None:
                start = index
            elif not ok and start is not None:
                low, high = codes[start], codes[index - 1]
                if best is None or high - low > best[2]:
                    best = (edge, (low + high) // 2, high - low)
                start = None
    if best is None or best[2] < MIN_RUN:
        return None
    return best


def window_sides(tdss, tdsh):
    mismatch = DELAY_MISMATCH_SHARE * LAST_CODE * max(STEPS)
    shared = HALF_PERIOD_ERROR / 2 + BOARD_SKEW + PIN_MISMATCH + mismatch
    early = BYTE_TIME / 2 - tdss - IDDR_SETUP - shared
    late = BYTE_TIME / 2 - tdsh - IDDR_HOLD - shared
    return early, late, mismatch


def wrap(offset):
    offset %= BYTE_TIME
    return offset - BYTE_TIME if offset > BYTE_TIME / 2 else offset


def trained_distances(window, step, duty, training_shift=FAST_CHANGE):
    """Worst distance from the trained sample to each window edge over the
    position of the window against clk_cap.

    The window is an arc of the byte time centred at phase. A sample on the
    rising edge at code c lies at -c * step, one on the falling edge at
    duty * BYTE_TIME - c * step, both relative to the data. The sweep sees
    the window moved by up to training_shift either way, and the chosen
    sample is measured against the window where it really is.
    """
    codes = sweep_codes()
    worst_early = worst_late = None
    shortest_run = None
    points = int(round(BYTE_TIME / PHASE_STEP))
    shifts = (-training_shift, training_shift) if training_shift else (0.0,)
    for point in range(points):
        phase = point * PHASE_STEP
        for shift in shifts:
            passes = []
            for edge in (0, 1):
                offset = edge * duty * BYTE_TIME
                passes.append([abs(wrap(offset - code * step - phase - shift)) <= window / 2 for code in codes])
            setting = choose_setting(passes)
            if setting is None:
                return None, None, 0
            edge, code, run = setting
            position = wrap(edge * duty * BYTE_TIME - code * step - phase)
            early = window / 2 + position
            late = window / 2 - position
            worst_early = early if worst_early is None else min(worst_early, early)
            worst_late = late if worst_late is None else min(worst_late, late)
            shortest_run = run if shortest_run is None else min(shortest_run, run)
    return worst_early, worst_late, shortest_run


def margin(distance):
    return distance * (1 - DELAY_TOLERANCE) - SLOW_DRIFT - FAST_CHANGE - JITTER


def main():
    parser = argparse.ArgumentParser(description="HyperRAM read-capture budget of the trained delay")
    parser.add_argument("--tdss", type=float, default=TDSS, help="RWDS to DQ valid, ns")
    parser.add_argument("--tdsh", type=float, default=TDSH, help="DQ invalid before RWDS, ns")
    parser.add_argument("--training-shift", type=float, default=FAST_CHANGE,
                        help="fast change of the round trip while the sweep runs, ns")
    args = parser.parse_args()

    early, late, mismatch = window_sides(args.tdss, args.tdsh)
    window = early + late
    log(f"tDSS {args.tdss:.3f}, tDSH {args.tdsh:.3f}, delay mismatch {mismatch:.3f} a side")
    log(f"window at the cells: early side {early:.3f}, late side {late:.3f}, width {window:.3f} ns")
    log(f"round trip off by up to {args.training_shift:.3f} ns during the sweep")

    failures = []
    for step in STEPS:
        for duty in DUTIES:
            log(f"step {1000 * step:.0f} ps, duty {100 * duty:.0f} %: sweeping the window position")
            distance_early, distance_late, run = trained_distances(window, step, duty, args.training_shift)
            if distance_early is None:
                failures.append(f"step {1000 * step:.0f} ps, duty {100 * duty:.0f} %: "
                                f"some window position gives no run of {MIN_RUN} codes")
                continue
            margin_early, margin_late = margin(distance_early), margin(distance_late)
            log(f"  distance early {distance_early:.3f} late {distance_late:.3f}, shortest run {run} codes, "
                f"margin early {margin_early:.3f} late {margin_late:.3f}")
            if min(margin_early, margin_late) < 0:
                failures.append(f"step {1000 * step:.0f} ps, duty {100 * duty:.0f} %: negative margin")

    for failure in failures:
        log(f"FAIL {failure}")
    log("budget closes" if not failures else "budget does not close")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
