#!/usr/bin/env python3
# Model mutation check

import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
MODEL = REPO / "model" / "hcnn"
BUDGET = REPO / "model" / "budget.py"
TESTS = REPO / "tests" / "model"
WORK = REPO / "build" / "model-mutants"
TIMEOUT = 300

HEADER = "\n# Mutation\nimport numpy as _np\n"

# Wrappers appended to the copy's __init__.py replace the public functions
WRAPPERS = {
    "round-half-down": """
_requantize = requantize
def requantize(acc, bias, shift, relu):
    if shift > 0:
        bias = _np.asarray(bias, dtype=_np.int64) - 1
    return _requantize(acc, bias, shift, relu)
""",
    "round-half-even": """
_requantize = requantize
def requantize(acc, bias, shift, relu):
    acc = _np.asarray(acc, dtype=_np.int64)
    bias = _np.asarray(bias, dtype=_np.int64)
    if shift > 0:
        total = acc + bias
        tie = (total & ((1 << shift) - 1)) == (1 << (shift - 1))
        odd = ((total + (1 << (shift - 1))) >> shift) & 1 == 1
        bias = bias - (tie & odd)
    return _requantize(acc, bias, shift, relu)
""",
    "shift-plus-one": """
_requantize = requantize
def requantize(acc, bias, shift, relu):
    return _requantize(acc, bias, min(shift + 1, 31), relu)
""",
    "index-nibbles-swapped": """
_pack_weights = pack_weights
def pack_weights(layer):
    data = bytearray(_pack_weights(layer))
    start = 16 * layer.in_c if layer.kind == 1 else 0
    groups = layer.in_c // 4 if layer.kind == 1 else 14
    size = 40 + 25 * groups
    for block in range(-(-layer.out_c // 10)):
        for group in range(groups):
            first = start + block * size + 40 + 25 * group + 20
            for position in range(first, first + 5):
                data[position] = ((data[position] & 15) << 4) | (data[position] >> 4)
    return bytes(data)
""",
    "chroma-from-wrong-pixel": """
_resample = resample
def resample(frame, crop_origin, crop_size, out_size, step):
    frame = _np.array(frame, dtype=_np.uint16)
    pairs = frame.shape[1] // 2
    even = frame[:, 0:2 * pairs:2].copy()
    odd = frame[:, 1:2 * pairs:2].copy()
    frame[:, 0:2 * pairs:2] = (even & 0xFF00) | (odd & 0xFF)
    frame[:, 1:2 * pairs:2] = (odd & 0xFF00) | (even & 0xFF)
    return _resample(frame, crop_origin, crop_size, out_size, step)
""",
    "parse-accepts-bad-frames": """
_parse_datagram = parse_datagram
def parse_datagram(frame):
    try:
        return _parse_datagram(frame)
    except ValueError:
        return {}
""",
    "fcs-byte-order-reversed": """
_build_datagrams = build_datagrams
def build_datagrams(*args, **kwargs):
    return [bytes(frame[:-4]) + bytes(frame[-4:])[::-1] for frame in _build_datagrams(*args, **kwargs)]
""",
}

# Textual patches give the file, its text to replace (found exactly once) and the new text
PATCHES = {
    "layout-block-8": ("memory.py", "from .network import LANES", "LANES = 8"),
    "conv1-padding-raw-zero": (
        "network.py",
        "padded = np.zeros((height + 2, width + 2, 3), dtype=np.int16)",
        "padded = np.full((height + 2, width + 2, 3), -128, dtype=np.int16)"),
    "depthwise-padding-128": (
        "network.py",
        "padded = np.zeros((height + 2, width + 2, channels), dtype=np.int64)",
        "padded = np.full((height + 2, width + 2, channels), 128, dtype=np.int64)"),
    "round-half-down-inside": (
        "arith.py",
        "rounding = (1 << (shift - 1)) if shift > 0 else 0",
        "rounding = (1 << (shift - 1)) - 1 if shift > 0 else 0"),
    "dense-full-rate": (
        "budget.py",
        "return (2 if dense else 1) * layer.groups",
        "return layer.groups"),
    "dense-deadline-ignored": (
        "budget.py",
        "if WAIT_LIMIT + judged + base[\"output_busy\"] > DEADLINE:",
        "if WAIT_LIMIT + judged > DEADLINE:"),
    "dense-results-ignored": (
        "budget.py",
        "if judged + base[\"output\"] > FRAME_PERIOD:",
        "if judged > FRAME_PERIOD:"),
    "dense-measured-ignored": (
        "budget.py",
        "if measured > dense[number][\"time\"]:",
        "if measured > dense[number][\"time\"] + 1e-3:"),
    "dense-wait-limit-no-reserve": (
        "budget.py",
        "\"wait_limit\": max(0.0, min(WAIT_LIMIT, DEADLINE - judged - base[\"output_busy\"])),",
        "\"wait_limit\": max(0.0, min(WAIT_LIMIT, DEADLINE - frame - base[\"output_busy\"])),"),
    "training-left-out": (
        "budget.py",
        "frame = layer_time + training",
        "frame = layer_time"),
    "training-once-a-frame": (
        "budget.py",
        "trainings = math.floor(layer_time * CAMERA_RATE) + 1",
        "trainings = 1"),
    "dense-cached-as-flagged": (
        "budget.py",
        "return layer.weights_cached and slots <= WEIGHT_HALF",
        "return layer.weights_cached"),
    "dense-weights-channel-major": (
        "network.py",
        "return weights.reshape(weights.shape[0], in_c).T",
        "return weights.transpose(0, 2, 1).reshape(weights.shape[0], in_c).T"),
    "dense-odd-record-indices-swapped": (
        "network.py",
        "indices[1::2] = (2, 3)",
        "indices[1::2] = (3, 2)"),
    "dense-odd-index-bytes-unchecked": (
        "network.py",
        "wrong = np.argwhere(packed != expected)",
        "wrong = np.argwhere(packed[:, 0::2] != expected[:, 0::2])"),
    "dense-flag-on-first-convolution": (
        "network.py",
        "return self.dense and self.kind == PAIR",
        "return self.dense"),
    "dense-channel-limit-halved": (
        "networks.py",
        "if layer.kind == PAIR and layer.in_c > MAX_PAIR_CHANNELS:",
        "if layer.kind == PAIR and layer.in_c > MAX_PAIR_CHANNELS // (2 if layer.dense else 1):"),
}


class CheckError(Exception):
    pass


def make_copy(name):
    target = WORK / name
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(MODEL, target / "hcnn", ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copy(BUDGET, target / BUDGET.name)
    return target


def apply(name, target):
    if name in WRAPPERS:
        with open(target / "hcnn" / "__init__.py", "a") as handle:
            handle.write(HEADER + WRAPPERS[name])
        return "wrapper"
    if name in PATCHES:
        file_name, old, new = PATCHES[name]
        path = target / file_name if file_name == BUDGET.name else target / "hcnn" / file_name
        text = path.read_text()
        if text.count(old) != 1:
            raise CheckError(f"{name}: expected one '{old}' in {file_name}, found {text.count(old)}")
        path.write_text(text.replace(old, new))
        return "patch"
    return "none"


def run_suite(name, model_dir):
    report = WORK / f"{name}.xml"
    if report.exists():
        report.unlink()
    environment = dict(os.environ, HCNN_MODEL_DIR=str(model_dir), PYTHONDONTWRITEBYTECODE="1",
                       OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
               f"--junitxml={report}", str(TESTS)]
    try:
        result = subprocess.run(command, cwd=REPO, env=environment, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: test suite ran past {TIMEOUT} s")

    # Exit 0 is all passed and 1 is some failed; anything else did not run
    if result.returncode not in (0, 1) or not report.exists():
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise CheckError(f"{name}: test suite did not run (exit {result.returncode})\n{tail}")

    failed, total = set(), 0
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        total += 1
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add(f"{case.get('classname')}::{case.get('name')}")
    if total == 0:
        raise CheckError(f"{name}: no test ran")
    return failed, total


def main():
    parser = argparse.ArgumentParser(description="Run the model tests against mutated copies of the model.")
    parser.add_argument("--only", nargs="*", help="run only these mutants")
    parser.add_argument("--null", action="store_true",
                        help="add an unmutated copy, which must survive and so fail the check")
    args = parser.parse_args()

    names = list(WRAPPERS) + list(PATCHES)
    if args.only:
        unknown = [name for name in args.only if name not in names]
        if unknown:
            print(f"unknown mutants: {', '.join(unknown)}")
            return 2
        names = args.only
    if args.null:
        names.append("null")
    if not (MODEL / "__init__.py").exists() or not BUDGET.exists():
        print(f"FAIL: no model at {MODEL} or no budget at {BUDGET}")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)

    try:
        # Run the unmutated model first; its own failures catch nothing
        print("baseline: running the suite on the model as it is", flush=True)
        baseline, total = run_suite("baseline", make_copy("baseline"))
        print(f"baseline: {total} tests, {len(baseline)} failing", flush=True)
        for test in sorted(baseline):
            print(f"  failing already: {test}")

        results = {}
        for name in names:
            target = make_copy(name)
            kind = apply(name, target)
            print(f"{name}: running the suite on the {kind} mutant", flush=True)
            failed, _ = run_suite(name, target)
            results[name] = (kind, sorted(failed - baseline))
            print(f"{name}: caught by {len(results[name][1])} tests", flush=True)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # Print the table
    print()
    print(f"{'mutant':34} {'kind':8} {'caught':>6}  tests")
    survivors = []
    for name, (kind, caught) in results.items():
        print(f"{name:34} {kind:8} {len(caught):6d}  {caught[0] if caught else '-'}")
        for test in caught[1:]:
            print(f"{'':51}{test}")
        if not caught:
            survivors.append(name)

    if survivors:
        print(f"FAIL: {len(survivors)} mutants survived: {', '.join(survivors)}")
        return 1
    print(f"PASS: all {len(results)} mutants caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
